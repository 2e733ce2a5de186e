# Hand-off package and committed views

HANDOFF_DIR := $(BUILD_ROOT)/handoff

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

# Package the signed layouts of both levels of the floorplan. Nothing is rebuilt here, so a missing view fails
# the target.
handoff:
	@python3 scripts/handoff.py --build $(BUILD_ROOT) --out $(HANDOFF_DIR) --floorplan $(FLOORPLAN) \
	  --run bpc_engine=$(ENGINE_RUN) --run bpc_slice=$(SLICE_RUN) \
	  $(if $(ECO),--change "$(if $(filter eco2,$(ECO)),$(ECO2_CHANGE),$(ECO_CHANGE))" --summary $(RELEASE_SIGNOFF_OUT)/summary.txt)

# Copy the small text views of both levels into the repository, or of the levels that VIEW_LEVELS names
VIEW_LEVELS ?= bpc_engine bpc_slice
COMMITTED_VIEWS := $(foreach level,$(VIEW_LEVELS),$(level)/$(level).lef \
  $(foreach corner,ss tt ff,$(level)/$(level)_$(corner).lib) \
  $(level)/$(level)_func.sdc $(level)/$(level)_shift.sdc $(level)/$(level)_pins.csv)

views-commit:
	@status=0; \
	for view in $(COMMITTED_VIEWS); do \
	  test -f $(BUILD_ROOT)/$$view || { echo "views: missing $(BUILD_ROOT)/$$view"; status=1; }; \
	done; \
	if [ -z "$(COMMITTED_VIEWS)" ] || [ $$status != 0 ]; then echo "views: FAIL, nothing copied"; exit 1; fi; \
	for view in $(COMMITTED_VIEWS); do \
	  mkdir -p $(VIEWS_DIR)/$$(dirname $$view); \
	  cp $(BUILD_ROOT)/$$view $(VIEWS_DIR)/$$view; \
	  echo "views: $(VIEWS_DIR)/$$view"; \
	done
