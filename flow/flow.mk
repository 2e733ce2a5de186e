# Layout stages

# The ECO procedures are read by the ECO stages alone, so a change to them reruns no earlier stage.
ECO_PROCS := flow/common/eco.tcl

# Floorplan: row (release 1.0, the default) or quad (the derivative). Both share the netlists, which synthesis
# writes under build/, and each has its own layout folders, so that both can stand side by side.
FLOORPLAN ?= row
ifeq ($(FLOORPLAN),row)
BUILD_ROOT := build
else ifeq ($(FLOORPLAN),quad)
BUILD_ROOT := build/quad
else
$(error FLOORPLAN must be row or quad, not '$(FLOORPLAN)')
endif

# Each level's sign-off configuration takes the floorplan as a variant. The row variant keeps the release names,
# views and ECO expectations, and the quad's runs are named bpc_engine-quad and bpc_slice-quad.
ENGINE_CONFIG := signoff/bpc_engine.toml
ifeq ($(FLOORPLAN),row)
VIEWS_DIR := views
SIGNOFF_VARIANT :=
SLICE_CONFIG := signoff/bpc_slice.toml
ENGINE_RUN := bpc_engine
SLICE_RUN := bpc_slice
else
VIEWS_DIR := views/$(FLOORPLAN)
SIGNOFF_VARIANT := -D variant=-$(FLOORPLAN) -D floorplan=$(FLOORPLAN) -D build=$(BUILD_ROOT) -D views=$(VIEWS_DIR)
SLICE_CONFIG := signoff/bpc_slice_$(FLOORPLAN).toml
ENGINE_RUN := bpc_engine-$(FLOORPLAN)
SLICE_RUN := bpc_slice-$(FLOORPLAN)
ECO_EXPECT ?= tests/cases/eco_expect_$(FLOORPLAN).txt
endif
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

# ECO=eco1 builds ECO 1, a metal-only change of the floorplan's released slice, in build/eco1/FLOORPLAN. The release's
# engine and its sign-off run serve unchanged, and the changed slice has a sign-off configuration and run names of
# its own. ECO=eco2 builds ECO 2, a metal-only change of the released engine, in build/eco2/FLOORPLAN, under the
# slice of ECO 1, whose top layout it leaves as it is.
ECO ?=
RELEASE_ROOT := $(BUILD_ROOT)
RELEASE_SIGNOFF_OUT := $(SIGNOFF_OUT)
ifeq ($(ECO),eco1)
BUILD_ROOT := build/eco1/$(FLOORPLAN)
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
SLICE_CONFIG := signoff/bpc_slice_eco1$(if $(filter row,$(FLOORPLAN)),,_$(FLOORPLAN)).toml
SLICE_RUN := bpc_slice-eco1$(if $(filter row,$(FLOORPLAN)),,-$(FLOORPLAN))
SIGNOFF_VARIANT :=
VIEWS_DIR := views/eco1/$(FLOORPLAN)
else ifeq ($(ECO),eco2)
BUILD_ROOT := build/eco2/$(FLOORPLAN)
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
ENGINE_CONFIG := signoff/bpc_engine_eco2$(if $(filter row,$(FLOORPLAN)),,_$(FLOORPLAN)).toml
SLICE_CONFIG := signoff/bpc_slice_eco2$(if $(filter row,$(FLOORPLAN)),,_$(FLOORPLAN)).toml
ENGINE_RUN := bpc_engine-eco2$(if $(filter row,$(FLOORPLAN)),,-$(FLOORPLAN))
SLICE_RUN := bpc_slice-eco2$(if $(filter row,$(FLOORPLAN)),,-$(FLOORPLAN))
SIGNOFF_VARIANT :=
VIEWS_DIR := views/eco2/$(FLOORPLAN)
else ifneq ($(ECO),)
$(error ECO must be empty, eco1 or eco2, not '$(ECO)')
endif

# A stamp of the quad names its floorplan; a row stamp is written as before the floorplans were two.
FLOORPLAN_TAG := $(if $(filter row,$(FLOORPLAN)),, floorplan $(FLOORPLAN))

ENGINE_SYNTH_DIR := build/bpc_engine
SLICE_SYNTH_DIR := build/bpc_slice
ENGINE_BUILD := $(if $(filter eco2,$(ECO)),$(BUILD_ROOT),$(RELEASE_ROOT))/bpc_engine
ENGINE_NETLIST ?= $(ENGINE_SYNTH_DIR)/synth.v
ENGINE_SDC := constraints/bpc_engine.sdc
ENGINE_SETUP := flow/bpc_engine/setup.tcl $(wildcard flow/bpc_engine/$(FLOORPLAN)/*.tcl) \
  $(filter-out $(ECO_PROCS),$(wildcard flow/common/*.tcl)) tools/layout_hooks.tcl
ENGINE_ENV := BUILD_DIR=$(ENGINE_BUILD) NETLIST=$(ENGINE_NETLIST) SDC_FILE=$(ENGINE_SDC) FLOORPLAN=$(FLOORPLAN)

# Rewrite a stage's stamp from the content of its inputs, so that a stage reruns only when they change
define stage_stamp
	$(call refresh_stamp,$(filter-out FORCE,$^),$(PNR_VERSION)$(FLOORPLAN_TAG))
endef

# Rewrite an ECO stage's stamp from its inputs, the change list among them, and its mode
define eco_stamp
	@case "$(1)" in metal | all) ;; *) echo "ECO mode must be metal or all, not '$(1)'"; exit 1 ;; esac
	$(call refresh_stamp,$(filter-out FORCE,$^),$(PNR_VERSION) ECO mode $(1)$(FLOORPLAN_TAG))
endef

# Run one stage script, keep its log and show the end of it on a failure
define run_stage
	@mkdir -p $(dir $(2))
	@echo "layout: $(1)"
	@$(3) $(PNR_BATCH) $(1) > $(2) 2>&1 || (tail -n 30 $(2); false)
endef

# views of the platform for the GDS merge
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
ENGINE_MACRO_LEFS := $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(ENGINE_BUILD)/bpc_engine.lef

# Merge the final DEF of a level with the cell layouts into final.gds: build folder, LEF files, GDS files.
# The memories have no layout and stay empty cells.
define merge_gds
	@echo "layout: GDS of $(1)"
	@klayout -zz -rd design=$(1)/final.def -rd out=$(1)/final.gds -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(2)" -rd gds="$(3)" -rd allow_empty="fake.*" -r flow/common/merge_gds.py \
	  > $(1)/logs/merge_gds.log 2>&1 || (tail -n 20 $(1)/logs/merge_gds.log; false)
endef

.PHONY: engine-floorplan engine-power engine-place engine-cts engine-groute engine-route engine-eco engine-fill engine-final
.PHONY: engine-views engine-abstract
.PHONY: slice-floorplan slice-power slice-place slice-cts slice-groute slice-route slice-eco slice-fill slice-final slice-views
.PHONY: check-floorplan check-floorplan-slice images

engine-floorplan: $(ENGINE_BUILD)/floorplan.odb
engine-power: $(ENGINE_BUILD)/power.odb
engine-place: $(ENGINE_BUILD)/detail_place.odb
engine-cts: $(ENGINE_BUILD)/clock_tree.odb
engine-groute: $(ENGINE_BUILD)/global_route.odb
engine-route: $(ENGINE_BUILD)/detail_route.odb
engine-eco: $(ENGINE_BUILD)/eco.odb
engine-fill: $(ENGINE_BUILD)/fill.odb
engine-final: $(ENGINE_BUILD)/final.gds
engine-abstract: $(ENGINE_BUILD)/bpc_engine.lef $(ENGINE_BUILD)/bpc_engine_ss.lib $(ENGINE_BUILD)/bpc_engine_ff.lib
engine-views: engine-abstract $(ENGINE_BUILD)/bpc_engine_tt.lib $(ENGINE_BUILD)/bpc_engine.spef

$(ENGINE_BUILD)/floorplan.stamp: flow/bpc_engine/floorplan.tcl $(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_BUILD)/floorplan.stamp
	$(call run_stage,flow/bpc_engine/floorplan.tcl,$(ENGINE_BUILD)/logs/floorplan.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/power.stamp: flow/bpc_engine/power.tcl $(ENGINE_BUILD)/floorplan.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/power.odb: $(ENGINE_BUILD)/power.stamp
	$(call run_stage,flow/bpc_engine/power.tcl,$(ENGINE_BUILD)/logs/power.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/global_place.stamp: flow/bpc_engine/global_place.tcl $(ENGINE_BUILD)/power.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/global_place.odb: $(ENGINE_BUILD)/global_place.stamp
	$(call run_stage,flow/bpc_engine/global_place.tcl,$(ENGINE_BUILD)/logs/global_place.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/detail_place.stamp: flow/bpc_engine/detail_place.tcl $(ENGINE_BUILD)/global_place.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/detail_place.odb: $(ENGINE_BUILD)/detail_place.stamp
	$(call run_stage,flow/bpc_engine/detail_place.tcl,$(ENGINE_BUILD)/logs/detail_place.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/clock_tree.stamp: flow/bpc_engine/clock_tree.tcl $(ENGINE_BUILD)/detail_place.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/clock_tree.odb: $(ENGINE_BUILD)/clock_tree.stamp
	$(call run_stage,flow/bpc_engine/clock_tree.tcl,$(ENGINE_BUILD)/logs/clock_tree.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/global_route.stamp: flow/bpc_engine/global_route.tcl $(ENGINE_BUILD)/clock_tree.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/global_route.odb: $(ENGINE_BUILD)/global_route.stamp
	$(call run_stage,flow/bpc_engine/global_route.tcl,$(ENGINE_BUILD)/logs/global_route.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/detail_route.stamp: flow/bpc_engine/detail_route.tcl $(ENGINE_BUILD)/global_route.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/detail_route.odb: $(ENGINE_BUILD)/detail_route.stamp
	$(call run_stage,flow/bpc_engine/detail_route.tcl,$(ENGINE_BUILD)/logs/detail_route.log,$(ENGINE_ENV))

# ECO change list, none by default, and its mode, metal or all
ENGINE_ECO_CHANGES ?=
ENGINE_ECO_MODE ?= all

$(ENGINE_BUILD)/eco.stamp: flow/bpc_engine/eco.tcl $(ECO_PROCS) $(ENGINE_BUILD)/detail_route.odb $(ENGINE_SETUP) \
    $(ENGINE_ECO_CHANGES) FORCE
	$(call eco_stamp,$(ENGINE_ECO_MODE))

$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/eco.stamp
	$(call run_stage,flow/bpc_engine/eco.tcl,$(ENGINE_BUILD)/logs/eco.log,$(ENGINE_ENV) \
	  ECO_MODE=$(ENGINE_ECO_MODE) ECO_CHANGES=$(ENGINE_ECO_CHANGES))

$(ENGINE_BUILD)/fill.stamp: flow/bpc_engine/fill.tcl $(ENGINE_BUILD)/eco.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/fill.odb: $(ENGINE_BUILD)/fill.stamp
	$(call run_stage,flow/bpc_engine/fill.tcl,$(ENGINE_BUILD)/logs/fill.log,$(ENGINE_ENV))

ifneq ($(ECO),eco2)
$(ENGINE_BUILD)/final.stamp: flow/bpc_engine/final.tcl $(ENGINE_BUILD)/fill.odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/final.odb: $(ENGINE_BUILD)/final.stamp
	$(call run_stage,flow/bpc_engine/final.tcl,$(ENGINE_BUILD)/logs/final.log,$(ENGINE_ENV))
else
# The changed engine starts from a copy of the release's final database, taken only after the release's final DEF
# files are found equal to the released ones, and its ECO stage writes the engine's final layout.
ECO2_CHANGES := eco/engine_short_write.tcl

$(ENGINE_BUILD)/release.odb: $(RELEASE_ROOT)/bpc_engine/final.odb eco/released.txt FORCE
	@sh eco/check_release.sh $(FLOORPLAN) $(RELEASE_ROOT)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@.new && mv $@.new $@ && echo "ECO: copied $<"; }

$(ENGINE_BUILD)/final.stamp: flow/bpc_engine/eco_final.tcl $(ECO_PROCS) $(ENGINE_BUILD)/release.odb $(ECO2_CHANGES) \
    $(ENGINE_SETUP) FORCE
	$(call eco_stamp,metal)

$(ENGINE_BUILD)/final.odb: $(ENGINE_BUILD)/final.stamp
	$(call run_stage,flow/bpc_engine/eco_final.tcl,$(ENGINE_BUILD)/logs/eco_final.log,$(ENGINE_ENV) \
	  ECO_MODE=metal ECO_CHANGES=$(ECO2_CHANGES))
	@grep '^eco: ' $(ENGINE_BUILD)/logs/eco_final.log
endif

$(ENGINE_BUILD)/gds.stamp: $(ENGINE_BUILD)/final.odb flow/common/merge_gds.py FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/gds.stamp
	$(call merge_gds,$(ENGINE_BUILD),$(PLATFORM_LEFS) $(ENGINE_MACRO_LEFS),$(CELL_GDS))

# The hand-off views come from the finished engine. ENGINE_VIEW_STAGE=detail_place gives early views of the placed
# engine, so that the slice can be checked without routing the engine.
ENGINE_VIEW_STAGE ?= final

$(ENGINE_BUILD)/abstract.stamp: flow/bpc_engine/abstract.tcl $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/bpc_engine.lef: $(ENGINE_BUILD)/abstract.stamp
	$(call run_stage,flow/bpc_engine/abstract.tcl,$(ENGINE_BUILD)/logs/abstract.log,$(ENGINE_ENV) VIEW_STAGE=$(ENGINE_VIEW_STAGE))

# Each corner's view is written in a session of its own, because with several corners loaded the fast view
# takes the slow corner's clock-to-output.
$(ENGINE_BUILD)/timing_view.stamp: flow/bpc_engine/timing_view.tcl $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_SDC) $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/bpc_engine_%.lib: $(ENGINE_BUILD)/timing_view.stamp
	$(call run_stage,flow/bpc_engine/timing_view.tcl,$(ENGINE_BUILD)/logs/timing_view_$*.log,$(ENGINE_ENV) VIEW_STAGE=$(ENGINE_VIEW_STAGE) CORNER=$(shell echo $* | tr a-z A-Z))

# parasitics and the constraints of both modes of the finished engine
$(ENGINE_BUILD)/export.stamp: flow/bpc_engine/export.tcl $(ENGINE_BUILD)/final.odb $(ENGINE_SDC) $(ENGINE_SETUP) FORCE
	$(stage_stamp)

$(ENGINE_BUILD)/bpc_engine.spef: $(ENGINE_BUILD)/export.stamp
	$(call run_stage,flow/bpc_engine/export.tcl,$(ENGINE_BUILD)/logs/export.log,$(ENGINE_ENV))

# STRIP_ROWS builds a quad slice with another strip height in a folder of its own, for a study of the strip
SLICE_BUILD := $(BUILD_ROOT)/bpc_slice$(if $(STRIP_ROWS),_strip$(STRIP_ROWS))
SLICE_NETLIST ?= $(if $(ECO),build/eco1/tree/$(SLICE_SYNTH_DIR),$(SLICE_SYNTH_DIR))/synth.v
SLICE_SDC := constraints/bpc_slice.sdc
SLICE_SETUP := flow/bpc_slice/setup.tcl $(wildcard flow/bpc_slice/$(FLOORPLAN)/*.tcl flow/bpc_slice/$(FLOORPLAN)/*.sdc) \
  $(filter-out $(ECO_PROCS),$(wildcard flow/common/*.tcl)) tools/layout_hooks.tcl
SLICE_ENV := BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) ENGINE_DIR=$(ENGINE_BUILD) \
  FLOORPLAN=$(FLOORPLAN) $(if $(STRIP_ROWS),STRIP_ROWS=$(STRIP_ROWS))

slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-power: $(SLICE_BUILD)/power.odb
slice-place: $(SLICE_BUILD)/detail_place.odb
slice-cts: $(SLICE_BUILD)/clock_tree.odb
slice-groute: $(SLICE_BUILD)/global_route.odb
slice-route: $(SLICE_BUILD)/detail_route.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-fill: $(SLICE_BUILD)/fill.odb
slice-final: $(SLICE_BUILD)/final.gds
slice-views: slice-final $(SLICE_BUILD)/bpc_slice.lef $(foreach corner,ss ff tt,$(SLICE_BUILD)/bpc_slice_$(corner).lib) \
  $(SLICE_BUILD)/bpc_slice.spef

ifeq ($(ECO),)
$(SLICE_BUILD)/floorplan.stamp: flow/bpc_slice/floorplan.tcl $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETUP) \
    $(ENGINE_BUILD)/bpc_engine.lef $(ENGINE_BUILD)/bpc_engine_ss.lib $(ENGINE_BUILD)/bpc_engine_ff.lib FORCE
	$(stage_stamp)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call run_stage,flow/bpc_slice/floorplan.tcl,$(SLICE_BUILD)/logs/floorplan.log,$(SLICE_ENV))

$(SLICE_BUILD)/power.stamp: flow/bpc_slice/power.tcl $(SLICE_BUILD)/floorplan.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/power.odb: $(SLICE_BUILD)/power.stamp
	$(call run_stage,flow/bpc_slice/power.tcl,$(SLICE_BUILD)/logs/power.log,$(SLICE_ENV))

$(SLICE_BUILD)/global_place.stamp: flow/bpc_slice/global_place.tcl $(SLICE_BUILD)/power.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/global_place.odb: $(SLICE_BUILD)/global_place.stamp
	$(call run_stage,flow/bpc_slice/global_place.tcl,$(SLICE_BUILD)/logs/global_place.log,$(SLICE_ENV))

$(SLICE_BUILD)/detail_place.stamp: flow/bpc_slice/detail_place.tcl $(SLICE_BUILD)/global_place.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/detail_place.odb: $(SLICE_BUILD)/detail_place.stamp
	$(call run_stage,flow/bpc_slice/detail_place.tcl,$(SLICE_BUILD)/logs/detail_place.log,$(SLICE_ENV))

$(SLICE_BUILD)/clock_tree.stamp: flow/bpc_slice/clock_tree.tcl $(SLICE_BUILD)/detail_place.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/clock_tree.odb: $(SLICE_BUILD)/clock_tree.stamp
	$(call run_stage,flow/bpc_slice/clock_tree.tcl,$(SLICE_BUILD)/logs/clock_tree.log,$(SLICE_ENV))

$(SLICE_BUILD)/global_route.stamp: flow/bpc_slice/global_route.tcl $(SLICE_BUILD)/clock_tree.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/global_route.stamp
	$(call run_stage,flow/bpc_slice/global_route.tcl,$(SLICE_BUILD)/logs/global_route.log,$(SLICE_ENV))

$(SLICE_BUILD)/detail_route.stamp: flow/bpc_slice/detail_route.tcl $(SLICE_BUILD)/global_route.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/detail_route.odb: $(SLICE_BUILD)/detail_route.stamp
	$(call run_stage,flow/bpc_slice/detail_route.tcl,$(SLICE_BUILD)/logs/detail_route.log,$(SLICE_ENV))

SLICE_ECO_CHANGES ?=
SLICE_ECO_MODE ?= all

$(SLICE_BUILD)/eco.stamp: flow/bpc_slice/eco.tcl $(ECO_PROCS) $(SLICE_BUILD)/detail_route.odb $(SLICE_SETUP) \
    $(SLICE_ECO_CHANGES) FORCE
	$(call eco_stamp,$(SLICE_ECO_MODE))

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.stamp
	$(call run_stage,flow/bpc_slice/eco.tcl,$(SLICE_BUILD)/logs/eco.log,$(SLICE_ENV) \
	  ECO_MODE=$(SLICE_ECO_MODE) ECO_CHANGES=$(SLICE_ECO_CHANGES))

$(SLICE_BUILD)/fill.stamp: flow/bpc_slice/fill.tcl $(SLICE_BUILD)/eco.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/fill.odb: $(SLICE_BUILD)/fill.stamp
	$(call run_stage,flow/bpc_slice/fill.tcl,$(SLICE_BUILD)/logs/fill.log,$(SLICE_ENV))

$(SLICE_BUILD)/final.stamp: flow/bpc_slice/final.tcl $(SLICE_BUILD)/fill.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.stamp
	$(call run_stage,flow/bpc_slice/final.tcl,$(SLICE_BUILD)/logs/final.log,$(SLICE_ENV))
else ifeq ($(ECO),eco2)
# ECO 2 leaves the top of release 1.2 as it is: the slice's final layout is a copy of ECO 1's, taken only after it is
# found equal to the released one, and only its GDS and views are made again, around the changed engine.
ECO2_SLICE_START := build/eco1/$(FLOORPLAN)

$(SLICE_BUILD)/final.odb: $(ECO2_SLICE_START)/bpc_slice/final.odb eco/released_1_2.txt FORCE
	@sh eco/check_release.sh $(FLOORPLAN) $(ECO2_SLICE_START) eco/released_1_2.txt
	@mkdir -p $(@D)/logs
	@for file in final.def final.v spares.txt final.odb; do \
	  cmp -s $(ECO2_SLICE_START)/bpc_slice/$$file $(@D)/$$file \
	    || { cp $(ECO2_SLICE_START)/bpc_slice/$$file $(@D)/$$file.new && mv $(@D)/$$file.new $(@D)/$$file \
	         && echo "ECO: copied $(ECO2_SLICE_START)/bpc_slice/$$file"; }; \
	done
else
# The changed slice starts from a copy of the release's final database, taken only after the release's final DEF
# files are found equal to the released ones, and its ECO stage writes the slice's final layout.
ECO1_CHANGES := eco/changes_$(FLOORPLAN).tcl

$(SLICE_BUILD)/release.odb: $(RELEASE_ROOT)/bpc_slice/final.odb eco/released.txt FORCE
	@sh eco/check_release.sh $(FLOORPLAN) $(RELEASE_ROOT)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@.new && mv $@.new $@ && echo "ECO: copied $<"; }

$(SLICE_BUILD)/final.stamp: flow/bpc_slice/eco_final.tcl $(ECO_PROCS) scripts/ring_paths.tcl $(SLICE_BUILD)/release.odb \
    $(ECO1_CHANGES) eco/ring_decode.tcl $(SLICE_SETUP) FORCE
	$(call eco_stamp,metal)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.stamp
	$(call run_stage,flow/bpc_slice/eco_final.tcl,$(SLICE_BUILD)/logs/eco_final.log,$(SLICE_ENV) \
	  ECO_MODE=metal ECO_CHANGES=$(ECO1_CHANGES))
	@grep '^eco: \|^ring path: .*ring paths within' $(SLICE_BUILD)/logs/eco_final.log
endif

$(SLICE_BUILD)/gds.stamp: $(SLICE_BUILD)/final.odb $(ENGINE_BUILD)/final.gds flow/common/merge_gds.py FORCE
	$(stage_stamp)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.stamp
	$(call merge_gds,$(SLICE_BUILD),$(PLATFORM_LEFS) $(SLICE_MACRO_LEFS),$(CELL_GDS) $(ENGINE_BUILD)/final.gds)

# Hand-off views of the finished slice: abstract, timing views, parasitics and constraints
$(SLICE_BUILD)/abstract.stamp: flow/bpc_slice/abstract.tcl $(SLICE_BUILD)/final.odb $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/bpc_slice.lef: $(SLICE_BUILD)/abstract.stamp
	$(call run_stage,flow/bpc_slice/abstract.tcl,$(SLICE_BUILD)/logs/abstract.log,$(SLICE_ENV) VIEW_STAGE=final)

$(SLICE_BUILD)/timing_view.stamp: flow/bpc_slice/timing_view.tcl $(SLICE_BUILD)/final.odb $(SLICE_SDC) $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/bpc_slice_%.lib: $(SLICE_BUILD)/timing_view.stamp
	$(call run_stage,flow/bpc_slice/timing_view.tcl,$(SLICE_BUILD)/logs/timing_view_$*.log,$(SLICE_ENV) VIEW_STAGE=final CORNER=$(shell echo $* | tr a-z A-Z))

$(SLICE_BUILD)/export.stamp: flow/bpc_slice/export.tcl $(SLICE_BUILD)/final.odb $(SLICE_SDC) $(SLICE_SETUP) FORCE
	$(stage_stamp)

$(SLICE_BUILD)/bpc_slice.spef: $(SLICE_BUILD)/export.stamp
	$(call run_stage,flow/bpc_slice/export.tcl,$(SLICE_BUILD)/logs/export.log,$(SLICE_ENV))

# Floorplan and scan check of a placed level, after detailed placement unless CHECK_STAGE names another stage
CHECK_STAGE ?= detail_place

check-floorplan: $(ENGINE_BUILD)/$(CHECK_STAGE).odb
	@echo "floorplan check: bpc_engine at $(CHECK_STAGE)"
	@mkdir -p $(ENGINE_BUILD)/logs
	@$(ENGINE_ENV) CHECK_LEVEL=bpc_engine CHECK_STAGE=$(CHECK_STAGE) \
	  $(if $(filter eco2,$(ECO)),CHECK_SPARES_USED="$(ECO2_SPARES_$(FLOORPLAN))") $(PNR_BATCH) scripts/check_floorplan.tcl \
	  > $(ENGINE_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; grep '^check:\|^floorplan check' $(ENGINE_BUILD)/logs/check_floorplan.log; exit $$status

check-floorplan-slice: $(SLICE_BUILD)/$(CHECK_STAGE).odb
	@echo "floorplan check: bpc_slice at $(CHECK_STAGE)"
	@mkdir -p $(SLICE_BUILD)/logs
	@$(SLICE_ENV) CHECK_LEVEL=bpc_slice CHECK_STAGE=$(CHECK_STAGE) $(if $(ECO),CHECK_SPARES_USED="$(ECO1_SPARES)") \
	  $(PNR_BATCH) scripts/check_floorplan.tcl \
	  > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; grep '^check:\|^floorplan check' $(SLICE_BUILD)/logs/check_floorplan.log; exit $$status

# Pictures of the routed levels, named after the floorplan unless it is the row
PICTURE_ENV := QT_QPA_PLATFORM=offscreen
PICTURE_NAME := $(if $(filter row,$(FLOORPLAN)),,_$(FLOORPLAN))$(if $(ECO),_$(ECO))
ENGINE_PICTURE := doc/images/bpc_engine$(PICTURE_NAME)
SLICE_PICTURE := doc/images/bpc_slice$(PICTURE_NAME)
ENGINE_LEFS := $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
SLICE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(ENGINE_BUILD)/bpc_engine.lef

images: $(ENGINE_PICTURE).png $(SLICE_PICTURE).png

$(ENGINE_PICTURE).png: $(ENGINE_BUILD)/final.odb flow/common/picture.tcl
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_RESOLUTION=0.1 PICTURE=$@ PICTURE_DEF=$(ENGINE_BUILD)/final.def PICTURE_LEFS="$(ENGINE_LEFS)" \
	  openroad -exit -no_init flow/common/picture.tcl > $(ENGINE_BUILD)/logs/picture.log 2>&1 || (tail -n 20 $(ENGINE_BUILD)/logs/picture.log; false)

$(SLICE_PICTURE).png: $(SLICE_BUILD)/final.odb flow/common/picture.tcl
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_RESOLUTION=0.25 PICTURE=$@ PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_LEFS="$(SLICE_LEFS)" \
	  openroad -exit -no_init flow/common/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1 || (tail -n 20 $(SLICE_BUILD)/logs/picture.log; false)

# Routing congestion of the slice's first global route, drawn over the placed cells. The picture tool routes the
# tree stage's DEF again, with the level's layers.
.PHONY: congestion-image
congestion-image: $(SLICE_PICTURE)_congestion.png

$(SLICE_PICTURE)_congestion.png: $(SLICE_BUILD)/clock_tree.odb flow/common/congestion_picture.tcl
	@echo "picture: $@"
	@$(PICTURE_ENV) $(SLICE_ENV) LEVEL=bpc_slice PICTURE_RESOLUTION=0.25 PICTURE=$@ PICTURE_DEF=$(SLICE_BUILD)/clock_tree.def \
	  openroad -gui -exit -no_init -threads $(THREADS) flow/common/congestion_picture.tcl \
	  > $(SLICE_BUILD)/logs/congestion_picture.log 2>&1 || (tail -n 20 $(SLICE_BUILD)/logs/congestion_picture.log; false)

# Pictures of the routed levels with the spare groups marked
.PHONY: spare-images

spare-images: $(ENGINE_PICTURE)_spares.png $(SLICE_PICTURE)_spares.png

$(ENGINE_PICTURE)_spares.png: $(ENGINE_BUILD)/final.odb flow/common/picture.tcl
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_SPARES=1 PICTURE_RESOLUTION=0.1 PICTURE=$@ PICTURE_DEF=$(ENGINE_BUILD)/final.def \
	  PICTURE_LEFS="$(ENGINE_LEFS)" openroad -gui -exit -no_init flow/common/picture.tcl \
	  > $(ENGINE_BUILD)/logs/picture_spares.log 2>&1 || (tail -n 20 $(ENGINE_BUILD)/logs/picture_spares.log; false)

$(SLICE_PICTURE)_spares.png: $(SLICE_BUILD)/final.odb flow/common/picture.tcl
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_SPARES=1 PICTURE_RESOLUTION=0.25 PICTURE=$@ PICTURE_DEF=$(SLICE_BUILD)/final.def \
	  PICTURE_LEFS="$(SLICE_LEFS)" openroad -gui -exit -no_init flow/common/picture.tcl \
	  > $(SLICE_BUILD)/logs/picture_spares.log 2>&1 || (tail -n 20 $(SLICE_BUILD)/logs/picture_spares.log; false)

# Copy of the project and its builds in which to run an ECO, so that the release layouts stay in build/ as the
# start of the frozen check. Stamps name the files by their paths, so the copy keeps the same ones.
ECO_COPY ?= $(BUILD_ROOT)/eco_test

.PHONY: eco-copy

# A level without a build folder is left out of the copy, and with no level built there is nothing to change.
ECO_LEVELS := $(ENGINE_BUILD) $(SLICE_BUILD)

# The quad's levels read the netlists in build/, which go into the copy with their stamps, so that make in the
# copy does not synthesize them again. A row level holds its own netlist.
ECO_NETLISTS := $(if $(filter row,$(FLOORPLAN)),,$(wildcard $(ENGINE_SYNTH_DIR)/synth.* $(SLICE_SYNTH_DIR)/synth.*))

eco-copy:
	@levels="$(wildcard $(ECO_LEVELS))"; \
	if [ -z "$$levels" ]; then echo "ECO copy: no level is built ($(ECO_LEVELS)), nothing copied"; exit 1; fi; \
	echo "ECO copy: $(ECO_COPY), with $$levels"; \
	for level in $(ECO_LEVELS); do \
	  [ -d $$level ] || echo "ECO copy: $$level is not built and is left out"; \
	done; \
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)/$(BUILD_ROOT) && \
	git ls-files -z --cached --others --exclude-standard | rsync -a --from0 --files-from=- ./ $(ECO_COPY)/ && \
	cp -a $$levels $(ECO_COPY)/$(BUILD_ROOT)/$(if $(ECO_NETLISTS), && cp -a --parents $(ECO_NETLISTS) $(ECO_COPY)/)
