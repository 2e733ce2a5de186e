# Hand-off package and committed views

HANDOFF_DIR := build/handoff
VIEWS_DIR := views

# pin assignment of each routed level, made with its other views
engine-views: $(ENGINE_BUILD)/bpc_engine_pins.csv
slice-views: $(SLICE_BUILD)/bpc_slice_pins.csv

$(ENGINE_BUILD)/bpc_engine_pins.csv: $(ENGINE_BUILD)/final.odb scripts/pin_assignment.tcl
	$(call run_stage,scripts/pin_assignment.tcl,$(ENGINE_BUILD)/logs/pin_assignment.log,PIN_DATABASE=$< PIN_OUTPUT=$@)
	@tail -n 1 $(ENGINE_BUILD)/logs/pin_assignment.log

$(SLICE_BUILD)/bpc_slice_pins.csv: $(SLICE_BUILD)/final.odb scripts/pin_assignment.tcl
	$(call run_stage,scripts/pin_assignment.tcl,$(SLICE_BUILD)/logs/pin_assignment.log,PIN_DATABASE=$< PIN_OUTPUT=$@)
	@tail -n 1 $(SLICE_BUILD)/logs/pin_assignment.log

.PHONY: handoff views-commit

# Package the signed layouts of both levels. Nothing is rebuilt here, so a missing view fails the target.
handoff:
	@python3 scripts/handoff.py --build build --out $(HANDOFF_DIR)

# Copy the small text views of both levels into the repository
COMMITTED_VIEWS := bpc_engine/bpc_engine.lef $(foreach corner,ss tt ff,bpc_engine/bpc_engine_$(corner).lib) \
  bpc_engine/bpc_engine_func.sdc bpc_engine/bpc_engine_shift.sdc bpc_engine/bpc_engine_pins.csv \
  bpc_slice/bpc_slice.lef $(foreach corner,ss tt ff,bpc_slice/bpc_slice_$(corner).lib) \
  bpc_slice/bpc_slice_func.sdc bpc_slice/bpc_slice_shift.sdc bpc_slice/bpc_slice_pins.csv

views-commit:
	@status=0; \
	for view in $(COMMITTED_VIEWS); do \
	  test -f build/$$view || { echo "views: missing build/$$view"; status=1; }; \
	done; \
	if [ $$status != 0 ]; then echo "views: FAIL, nothing copied"; exit 1; fi; \
	for view in $(COMMITTED_VIEWS); do \
	  mkdir -p $(VIEWS_DIR)/$$(dirname $$view); \
	  cp build/$$view $(VIEWS_DIR)/$$view; \
	  echo "views: $(VIEWS_DIR)/$$view"; \
	done
