# Flat checks across both levels

FLAT_BUILD := $(BUILD_ROOT)/sta
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# A whole sign-off run leaves each level's netlist and extraction in $(SIGNOFF_OUT)/<level>.
# flat-parasitics writes the same files into a folder of their own, so that no sign-off report is emptied.
FLAT_SIGNOFF_DIR ?= $(FLAT_BUILD)/signoff

# FLAT_TOP=bpc_engine times the engine alone, for a comparison with its own sign-off.
FLAT_TOP ?= bpc_slice

# The slice is read from its finished layout, or from an earlier stage with estimated parasitics.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),final)
FLAT_SLICE_NETLIST := $(FLAT_SIGNOFF_DIR)/bpc_slice/layout/final.v
FLAT_SLICE_SPEF := $(FLAT_SIGNOFF_DIR)/bpc_slice/parasitics/CORNER.spef
FLAT_ESTIMATE := 0
FLAT_INPUTS :=
else
FLAT_SLICE_NETLIST := $(FLAT_BUILD)/estimate/$(FLAT_STAGE)/bpc_slice.v
FLAT_SLICE_SPEF := $(FLAT_BUILD)/estimate/$(FLAT_STAGE)/bpc_slice.spef
FLAT_ESTIMATE := 1
FLAT_INPUTS := flat-estimate
endif
FLAT_ENV = FLAT_TOP=$(FLAT_TOP) FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_REPORT_DIR=$(FLAT_BUILD)/reports \
  ENGINE_NETLIST=$(FLAT_SIGNOFF_DIR)/bpc_engine/layout/final.v \
  ENGINE_SPEF=$(FLAT_SIGNOFF_DIR)/bpc_engine/parasitics/$$corner.spef \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(subst CORNER,$$corner,$(FLAT_SLICE_SPEF))

# Run one flat script for each mode and corner given, print its figures, and fail at the end if any run failed.
# Arguments: script, log name, modes, corners.
define run_flat
	@mkdir -p $(FLAT_BUILD)/logs
	@status=0; \
	for mode in $(3); do for corner in $(4); do \
	  log=$(FLAT_BUILD)/logs/$(2)_$${mode}_$${corner}.log; \
	  echo "$(2): $$mode $$corner"; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_SETTINGS) $(PNR_BATCH) $(1) > $$log 2>&1 || status=1; \
	  grep -E '^(flat|flat timing|clock tree|ring path):' $$log || { tail -n 5 $$log; status=1; }; \
	done; done; \
	exit $$status
endef

.PHONY: flat-parasitics flat-estimate flat-timing clock-report ir-split flat-checks scan-shift-engine scan-shift-slice reset-check step-paths

# extraction of both finished levels, one sign-off run at a time
flat-parasitics:
	@echo "flat: extracting bpc_engine into $(FLAT_SIGNOFF_DIR)/bpc_engine"
	signoff run $(ENGINE_CONFIG) $(SIGNOFF_VARIANT) --only parasitics --out $(FLAT_SIGNOFF_DIR)/bpc_engine -j $(THREADS)
	@echo "flat: extracting bpc_slice into $(FLAT_SIGNOFF_DIR)/bpc_slice"
	signoff run $(SLICE_CONFIG) $(SIGNOFF_VARIANT) --only parasitics --out $(FLAT_SIGNOFF_DIR)/bpc_slice -j $(THREADS)

# estimated parasitics of an unrouted slice stage
# The stage database is only read, never remade here, because it belongs to the layout flow.
flat-estimate:
	@mkdir -p $(FLAT_BUILD)/logs
	@test -f $(SLICE_BUILD)/$(FLAT_STAGE).odb || { echo "flat: FAIL, $(SLICE_BUILD)/$(FLAT_STAGE).odb does not exist"; false; }
	@echo "flat: estimating parasitics of bpc_slice at $(FLAT_STAGE)"
	@$(SLICE_ENV) LEVEL=bpc_slice ESTIMATE_STAGE=$(FLAT_STAGE) ESTIMATE_DIR=$(dir $(FLAT_SLICE_NETLIST)) \
	  $(PNR_BATCH) scripts/estimate_stage.tcl > $(FLAT_BUILD)/logs/estimate_$(FLAT_STAGE).log 2>&1 \
	  || (tail -n 20 $(FLAT_BUILD)/logs/estimate_$(FLAT_STAGE).log; false)

# setup and hold of the flat slice in both modes at both corners
flat-timing: $(FLAT_INPUTS)
	$(call run_flat,scripts/flat_timing.tcl,flat_timing,$(FLAT_MODES),$(FLAT_CORNERS))

# insertion and skew of the core clock, flat, at the slow corner
clock-report: $(FLAT_INPUTS)
	$(call run_flat,scripts/clock_tree_report.tcl,clock_tree,func,SS)

# engine budgets in all four placed contexts, setup at SS and hold at FF
# Each mode and corner writes its part of the table, and the parts are joined under one header at the end.
CONTEXT_DIR := $(FLAT_BUILD)/context
CONTEXT_ENGINE_SDC ?= constraints/bpc_engine.sdc
CONTEXT_MODES ?= $(FLAT_MODES)
CONTEXT_CORNERS ?= $(FLAT_CORNERS)

.PHONY: check-context
check-context: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/logs $(CONTEXT_DIR)
	@rm -f $(CONTEXT_DIR)/*.part $(CONTEXT_DIR)/budgets.txt
	@status=0; failed=""; \
	for mode in $(CONTEXT_MODES); do for corner in $(CONTEXT_CORNERS); do \
	  log=$(FLAT_BUILD)/logs/context_$${mode}_$${corner}.log; \
	  echo "context: $$mode $$corner"; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner CONTEXT_DIR=$(CONTEXT_DIR) CONTEXT_ENGINE_SDC=$(CONTEXT_ENGINE_SDC) \
	    $(PNR_BATCH) scripts/context_budgets.tcl \
	    > $$log 2>&1 || { status=1; failed="$$failed $$mode-$$corner"; }; \
	  grep -E '^(flat|context):' $$log || { tail -n 5 $$log; status=1; failed="$$failed $$mode-$$corner"; }; \
	done; done; \
	for mode in $(CONTEXT_MODES); do for corner in $(CONTEXT_CORNERS); do \
	  for kind in budgets clocks; do \
	    test -s $(CONTEXT_DIR)/$${kind}_$${mode}_$${corner}.part || { status=1; failed="$$failed $$mode-$$corner-$$kind-missing"; }; \
	  done; \
	done; done; \
	{ echo "Engine budgets in context, written by scripts/context_budgets.tcl (make check-context) on $(FLAT_SLICE_NETLIST)"; \
	  echo "Figures in ps, each from its copy's mean register clock arrival in the same extraction and corner."; \
	  echo "setup at SS: input arrival - mean <= budget; output period + mean - setup uncertainty - required <= budget"; \
	  echo "hold at FF: input arrival - mean >= budget; output mean + hold uncertainty - hold requirement >= budget"; \
	  echo "clocks: mean and reference pin midway between early and late, clock pin late"; \
	  echo; \
	  for kind in budgets clocks; do \
	    first=1; \
	    for mode in $(CONTEXT_MODES); do for corner in $(CONTEXT_CORNERS); do \
	      part=$(CONTEXT_DIR)/$${kind}_$${mode}_$${corner}.part; \
	      test -f $$part || continue; \
	      if [ $$first = 1 ]; then head -n 1 $$part; first=0; fi; \
	      tail -n +2 $$part; \
	    done; done; \
	    echo; \
	  done; } > $(CONTEXT_DIR)/budgets.txt; \
	echo "context: table in $(CONTEXT_DIR)/budgets.txt"; \
	if [ $$status = 0 ]; then echo "context: PASS, every engine copy within its budgets"; \
	else echo "context: FAIL, over budget or not measured in$$failed"; fi; \
	exit $$status

# static drop of each rail, split between the levels, from whole sign-off runs
IR_ENGINE_RUN ?= $(SIGNOFF_OUT)/bpc_engine
IR_SLICE_RUN ?= $(SIGNOFF_OUT)/bpc_slice

ir-split:
	@python3 scripts/ir_split.py --engine $(IR_ENGINE_RUN) --slice $(IR_SLICE_RUN)

flat-checks:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory ir-split || status=1; \
	exit $$status

# scan shift through every chain of the routed netlists
SCAN_ENV := ENGINE_NETLIST=$(ENGINE_BUILD)/final.v SLICE_NETLIST=$(SLICE_BUILD)/final.v \
  SCAN_WORK=$(BUILD_ROOT)/scan_shift

scan-shift-engine:
	@$(SCAN_ENV) sh scripts/scan_shift.sh bpc_engine

scan-shift-slice:
	@$(SCAN_ENV) sh scripts/scan_shift.sh bpc_slice

# control outputs known after reset, in four states
reset-check:
	@sh scripts/check_reset_x.sh

# slack of the compare and hash-chain steps of the engine at the slow corner, placed or routed
STEP_STAGE ?= final

step-paths: $(ENGINE_BUILD)/$(STEP_STAGE).odb
	@mkdir -p $(ENGINE_BUILD)/logs
	@echo "step paths: bpc_engine at $(STEP_STAGE)"
	@$(ENGINE_ENV) BPC_MODE=func STEP_STAGE=$(STEP_STAGE) $(PNR_BATCH) scripts/step_paths.tcl \
	  > $(ENGINE_BUILD)/logs/step_paths_$(STEP_STAGE).log 2>&1 || status=1; \
	  grep '^step:' $(ENGINE_BUILD)/logs/step_paths_$(STEP_STAGE).log || { tail -n 5 $(ENGINE_BUILD)/logs/step_paths_$(STEP_STAGE).log; status=1; }; \
	  exit $${status:-0}

# Regression of the ECO stage: every change list of the expectations file on a copy of the routed layouts
ECO_EXPECT ?= tests/cases/eco_expect.txt
.PHONY: eco-tests
eco-tests:
	@THREADS=$(THREADS) scripts/eco_tests.sh $(ECO_EXPECT)

# Trial of the engine's detailed routing with other router options on its global route; nothing is saved
ROUTE_TRIAL_OPTIONS ?=
.PHONY: route-trial
route-trial: $(ENGINE_BUILD)/global_route.odb
	@mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports
	@$(ENGINE_ENV) ROUTE_TRIAL_OPTIONS="$(ROUTE_TRIAL_OPTIONS)" ROUTE_TRIAL_REPORT=$(ENGINE_BUILD)/reports/route_trial.rpt \
	  $(PNR_BATCH) scripts/route_trial.tcl > $(ENGINE_BUILD)/logs/route_trial.log 2>&1 || status=1; \
	  grep '^trial:' $(ENGINE_BUILD)/logs/route_trial.log || { tail -n 5 $(ENGINE_BUILD)/logs/route_trial.log; status=1; }; \
	  exit $${status:-0}

# Static drop estimate of the placed slice before routing, with the top's cell powers of a sign-off power report
# and fixed figures for the engines and SRAMs. It is a comparison between floorplans, not a sign-off figure.
IR_ESTIMATE_STAGE ?= global_route
IR_POWER_REPORT ?= build/signoff/bpc_slice/power/instances.tsv
IR_ENGINE_MW ?= 50.6
IR_SRAM_MW ?= 5.0
IR_ESTIMATE_DIR := $(SLICE_BUILD)/ir_estimate

.PHONY: ir-estimate
ir-estimate: $(SLICE_BUILD)/$(IR_ESTIMATE_STAGE).odb
	@test -f $(IR_POWER_REPORT) || { echo "ir estimate: FAIL, $(IR_POWER_REPORT) does not exist"; false; }
	@mkdir -p $(IR_ESTIMATE_DIR) $(SLICE_BUILD)/logs
	@echo "ir estimate: bpc_slice at $(IR_ESTIMATE_STAGE), $(FLOORPLAN) floorplan"
	@$(SLICE_ENV) IR_STAGE=$(IR_ESTIMATE_STAGE) IR_POWER_REPORT=$(IR_POWER_REPORT) IR_ENGINE_MW=$(IR_ENGINE_MW) \
	  IR_SRAM_MW=$(IR_SRAM_MW) IR_DIR=$(IR_ESTIMATE_DIR) $(PNR_BATCH) scripts/ir_estimate.tcl \
	  > $(SLICE_BUILD)/logs/ir_estimate.log 2>&1 || { tail -n 5 $(SLICE_BUILD)/logs/ir_estimate.log; false; }
	@grep '^ir estimate:' $(SLICE_BUILD)/logs/ir_estimate.log
	@test $$(grep -c '^ir estimate: .* drop' $(SLICE_BUILD)/logs/ir_estimate.log) = 2 || \
	  { echo "ir estimate: FAIL, no drop read for both rails"; false; }
