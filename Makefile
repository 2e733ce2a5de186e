# Turbot-BPC build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk
include eco/eco2.mk

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# read a list from a design description
json_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))$(2)))")

# engine sources and macros
ENGINE_FILES := $(call json_list,designs/bpc_engine.json,['files'])
ENGINE_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
ENGINE_MACRO_LIBS := $(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib)

# slice sources and macros, with the engine as a black box
SLICE_FILES := $(call json_list,design.json,['files'])
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib

# cell libraries of the equivalence check
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# Rewrite a stamp only when the hash of its inputs changes, so that targets follow content rather than dates.
define refresh_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(@D) changed"; fi
endef

# Run synthesis of one level: top, build folder, sources, constraints, macro libraries, black boxes.
define run_synthesis
	@echo "synthesis: $(1) into $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_MACRO_LIBS="$(5)" \
	  SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(THREADS) BPC_MODE=func \
	  $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || (tail -n 30 $(2)/synth.log; false)
	@grep -E '^count|FLOW-04[0-2]' $(2)/synth.log
endef

.PHONY: help synth-engine synth-slice synth equiv-engine check-rtl check-early check-placed check-slvt ci FORCE

help:
	@echo "targets: synth-engine synth-slice equiv-engine check-rtl check-early check-placed check-slvt ci"
	@echo "layout: engine-floorplan engine-power engine-place engine-abstract"
	@echo "sign-off: signoff (both levels to GDS, both sign-off runs, flat, scan and reset checks)"
	@echo "floorplan: FLOORPLAN=row (default) or FLOORPLAN=quad on any layout or sign-off target"

# synthesis
synth-engine: $(ENGINE_NETLIST)
synth-slice: $(SLICE_NETLIST)
synth: synth-engine synth-slice

$(ENGINE_SYNTH_DIR)/synth.stamp: FORCE
	$(call refresh_stamp,$(ENGINE_FILES) $(ENGINE_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(ENGINE_MACRO_LIBS))

$(ENGINE_SYNTH_DIR)/synth.v: $(ENGINE_SYNTH_DIR)/synth.stamp
	$(call run_synthesis,bpc_engine,$(ENGINE_SYNTH_DIR),$(ENGINE_FILES),$(ENGINE_SDC),$(ENGINE_MACRO_LIBS),)

$(SLICE_SYNTH_DIR)/synth.stamp: FORCE
	$(call refresh_stamp,$(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_VERSION) $(SLICE_MACRO_LIBS))

$(SLICE_SYNTH_DIR)/synth.v: $(SLICE_SYNTH_DIR)/synth.stamp
	$(call run_synthesis,bpc_slice,$(SLICE_SYNTH_DIR),$(SLICE_FILES),$(SLICE_SDC),$(SLICE_MACRO_LIBS),bpc_engine)

# equivalence of an engine netlist with its RTL, the synthesized one unless EQUIV_NETLIST names another
EQUIV_NETLIST ?= $(ENGINE_NETLIST)

equiv-engine: $(EQUIV_NETLIST)
	@EQUIV_LIBS="$(CELL_LIBS) $(ENGINE_MACRO_LIBS)" EQUIV_CLOCKS="clk ring_clk" THREADS=$(THREADS) \
	  $(EQUIV_SCRIPT) bpc_engine $(EQUIV_NETLIST) $(ENGINE_BUILD)/stages $(ENGINE_BUILD)/equiv $(ENGINE_FILES)

# sign-off checks on the sources
RTL_CHECKS ?= lock,design,bench

check-rtl:
	@echo "signoff: $(RTL_CHECKS) of bpc_engine"
	signoff run signoff/bpc_engine.toml --only $(RTL_CHECKS) -j $(THREADS)
	@echo "signoff: $(RTL_CHECKS) of bpc_slice"
	signoff run signoff/bpc_slice.toml --only $(RTL_CHECKS) -j $(THREADS)

# early sign-off on the synthesized netlists
check-early: $(ENGINE_NETLIST) $(SLICE_NETLIST)
	@echo "signoff: early checks of the bpc_engine netlist"
	signoff run signoff/bpc_engine.toml --early $(ENGINE_NETLIST) --out build/signoff/bpc_engine.early.synth -j $(THREADS)
	@echo "signoff: early checks of the bpc_slice netlist"
	signoff run signoff/bpc_slice.toml --early $(SLICE_NETLIST) --out build/signoff/bpc_slice.early.synth -j $(THREADS)

# checks of the engine after global placement, which also write its netlist
# The log is searched for unconstrained endpoints and for constraints that matched nothing.
PLACED_LOG := $(ENGINE_BUILD)/logs/check_placed.log

check-placed: $(ENGINE_BUILD)/global_place.odb
	@echo "layout checks: bpc_engine after global placement"
	@$(ENGINE_ENV) CHECK_STAGE=global_place $(PNR_BATCH) .ci/check_placed.tcl > $(PLACED_LOG) 2>&1 || (tail -n 30 $(PLACED_LOG); false)
	@grep '^check:' $(PLACED_LOG)
	@if grep -E 'unconstrained endpoint|STA-03[0-9][0-9].* not found|STA-0567' $(PLACED_LOG); then echo "layout checks: FAIL"; false; fi

# SLVT share of both levels, with the engine counted once for each of its four copies
check-slvt:
	@python3 scripts/check_slvt.py $(ENGINE_BUILD)/$(CHECK_STAGE).def:4 $(SLICE_BUILD)/$(CHECK_STAGE).def

# Rebuild both levels, sign each off and run the project checks. The recipe runs under make -n too,
# where it only lists the steps.
.PHONY: signoff

# The sign-off runs take the release bars unless SIGNOFF_FLAGS says otherwise, e.g. --record.
SIGNOFF_FLAGS ?= --release

signoff:
	+@FLOORPLAN=$(FLOORPLAN) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

# Build folder, sign-off configurations, variant options and run names of the floorplan, one NAME=VALUE a line
.PHONY: floorplan-settings
floorplan-settings:
	@echo "FLOORPLAN=$(FLOORPLAN)"
	@echo "BUILD_ROOT=$(BUILD_ROOT)"
	@echo "ENGINE_CONFIG=$(ENGINE_CONFIG)"
	@echo "SLICE_CONFIG=$(SLICE_CONFIG)"
	@echo "SIGNOFF_VARIANT=$(SIGNOFF_VARIANT)"
	@echo "SIGNOFF_OUT=$(SIGNOFF_OUT)"
	@echo "ENGINE_RUN=$(ENGINE_RUN)"
	@echo "SLICE_RUN=$(SLICE_RUN)"
	@echo "VIEWS_DIR=$(VIEWS_DIR)"

# continuous integration
ci:
	.ci/run

FORCE:
