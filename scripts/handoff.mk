# Hand-off package and committed views

HANDOFF_DIR := build/handoff

# pin assignment of each routed level, made with its other views
engine-views: $(ENGINE_BUILD)/bpc_engine_pins.csv
slice-views: $(SLICE_BUILD)/bpc_slice_pins.csv

$(ENGINE_BUILD)/bpc_engine_pins.csv: $(ENGINE_BUILD)/final.odb scripts/pin_assignment.tcl
	$(call run_stage,scripts/pin_assignment.tcl,$(ENGINE_BUILD)/logs/pin_assignment.log,PIN_DATABASE=$< PIN_OUTPUT=$@)
	@tail -n 1 $(ENGINE_BUILD)/logs/pin_assignment.log

$(SLICE_BUILD)/bpc_slice_pins.csv: $(SLICE_BUILD)/final.odb scripts/pin_assignment.tcl
	$(call run_stage,scripts/pin_assignment.tcl,$(SLICE_BUILD)/logs/pin_assignment.log,PIN_DATABASE=$< PIN_OUTPUT=$@)
	@tail -n 1 $(SLICE_BUILD)/logs/pin_assignment.log

.PHONY: handoff

# Package the signed layouts of both levels. Nothing is rebuilt here, so a missing view fails the target.
handoff:
	@python3 scripts/handoff.py --build build --out $(HANDOFF_DIR)
