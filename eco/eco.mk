# ECO 1: a busy slice passes ring writes addressed to later slices
#
# The released sources stay as they are. The patches in eco/ are applied, in the order of ECO1_PATCHES, to a copy
# of the committed tree in build/eco1/tree, which is the patched design: its RTL, model and benches.

ECO1_DIR := build/eco1
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_PATCHES := eco/ring.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)

# design description of the patched copy for its sign-off runs, with paths from the project's root
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-tree

# Build the patched copy in a scratch folder, then bring over only the files whose content changed, so that the
# stamps below it follow content. A patch that does not apply cleanly stops the target.
eco1-tree:
	@rm -rf $(ECO1_DIR)/tree.new && mkdir -p $(ECO1_DIR)/tree.new
	@git ls-files -z --cached --others --exclude-standard | grep -z -v '^build/' \
	  | rsync -a --from0 --files-from=- ./ $(ECO1_DIR)/tree.new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "ECO 1: applying $$patch"; \
	  patch -d $(ECO1_DIR)/tree.new -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "ECO 1: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO1_TREE)
	@rsync -rlc --delete --exclude /build $(ECO1_DIR)/tree.new/ $(ECO1_TREE)/
	@rm -rf $(ECO1_DIR)/tree.new
	@echo "ECO 1: patched copy in $(ECO1_TREE)"
	@python3 eco/design.py $(ECO1_TREE) $(ECO1_DESIGN)


.PHONY: eco1-synth eco1-equiv eco1-links

# Synthesize the patched copy with the release's synthesis script, in the copy's own build folder
ECO1_NETLIST := $(ECO1_TREE)/build/bpc_slice/synth.v

eco1-synth:
	@test -f $(ECO1_TREE)/Makefile || { echo "ECO 1: no patched copy in $(ECO1_TREE), run make eco1-tree"; false; }
	+@$(MAKE) --no-print-directory -C $(ECO1_TREE) synth-slice THREADS=$(THREADS)

# Prove the patched synthesis equal to the patched RTL, with the engine as a black box, from both resets. The output
# unit's six-entry queue is indexed by a 3-bit pointer that wraps at 5, so the reference's x for the two unused
# pointer values lies in states that the design never reaches, and may be any value.
ECO1_SLICE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")

eco1-equiv:
	@test -f $(ECO1_NETLIST) || { echo "ECO 1: no patched synthesis $(ECO1_NETLIST)"; false; }
	@EQUIV_LIBS="$(CELL_LIBS) $(SLICE_MACRO_LIBS)" EQUIV_CLOCKS="clk ring_clk" EQUIV_REF_OPTIONS="--blackbox bpc_engine" \
	  EQUIV_RESET="rst_n: 0, ring_rst_n: 0" EQUIV_RESET_CYCLES=8 EQUIV_GOLDEN_X=dont_care \
	  THREADS=$(THREADS) $(EQUIV_SCRIPT) bpc_slice $(ECO1_NETLIST) $(dir $(ECO1_NETLIST))stages $(ECO1_DIR)/equiv \
	  $(ECO1_SLICE_FILES)

# Link the release's engine build and its sign-off run into the changed slice's build folder, so that the checks and
# the package that read both levels from one folder find the engine that the change leaves alone
ECO1_RELEASE_LINK := $(patsubst build%,..%,$(RELEASE_ROOT))

eco1-links:
	@test "$(ECO)" = eco1 || { echo "ECO 1: eco1-links needs ECO=eco1"; false; }
	@mkdir -p $(BUILD_ROOT)/signoff
	@ln -sfn ../$(ECO1_RELEASE_LINK)/bpc_engine $(BUILD_ROOT)/bpc_engine
	@ln -sfn ../../$(ECO1_RELEASE_LINK)/signoff/bpc_engine $(BUILD_ROOT)/signoff/bpc_engine
	@test -f $(BUILD_ROOT)/bpc_engine/final.def && test -d $(BUILD_ROOT)/signoff/bpc_engine \
	  || { echo "ECO 1: the release engine is not built in $(RELEASE_ROOT)"; false; }
	@echo "ECO 1: $(BUILD_ROOT) takes the engine of $(RELEASE_ROOT)"

# What the changed slice's package carries, and the release that it changes
ECO1_RELEASE := $(if $(filter row,$(FLOORPLAN)),release 1.0 (row),release 1.1 (quad))
ECO_CHANGE := ECO 1, a busy slice passes ring writes addressed to later slices: a metal-only change of the slice of \
  $(ECO1_RELEASE), whose engine it leaves as released

.PHONY: eco1-bench eco1-reset-check eco1-netlist-bench

# Run the patched copy's testbench and its chain bench at RTL, in the copy
eco1-bench:
	@test -f $(ECO1_TREE)/Makefile || { echo "ECO 1: no patched copy in $(ECO1_TREE), run make eco1-tree"; false; }
	@cd $(ECO1_TREE) && sh scripts/run_bench.sh
	@cd $(ECO1_TREE) && THREADS=$(THREADS) sh scripts/chain_bench.sh rtl

# Check the patched copy's control outputs after reset, in four states
eco1-reset-check:
	@test -f $(ECO1_TREE)/Makefile || { echo "ECO 1: no patched copy in $(ECO1_TREE), run make eco1-tree"; false; }
	@cd $(ECO1_TREE) && sh scripts/check_reset_x.sh

# Run the chain bench on the changed slice's netlist, three copies of it with the engines' RTL
eco1-netlist-bench:
	@test "$(ECO)" = eco1 || { echo "ECO 1: eco1-netlist-bench needs ECO=eco1"; false; }
	@test -f $(ECO1_TREE)/Makefile || { echo "ECO 1: no patched copy in $(ECO1_TREE), run make eco1-tree"; false; }
	@cd $(ECO1_TREE) && THREADS=$(THREADS) SLICE_NETLIST=$(abspath $(SLICE_BUILD)/final.v) \
	  CHAIN_WORK=build/chain_bench/$(FLOORPLAN) sh scripts/chain_bench.sh netlist

# Spare cells that the floorplan's change list uses: the six cells of the decode in the group that it names
ECO1_SPARE_KINDS := nand2 inv1 inv2 mux nor2 aoi21
ECO1_GROUP = $(shell sed -n 's/^set eco1_group //p' eco/changes_$(FLOORPLAN).tcl)
ECO1_SPARES = $(foreach kind,$(ECO1_SPARE_KINDS),$(ECO1_GROUP)_$(kind))

# Measure the reach from u_ring's header registers and the engine write decode to the spare groups that hold every
# cell of the decode, on the release's final layout of the floorplan
.PHONY: eco1-spare-distance
eco1-spare-distance: $(RELEASE_ROOT)/bpc_slice/final.odb
	@mkdir -p $(ECO1_DIR)/$(FLOORPLAN)
	@SPARE_DATABASE=$< SPARE_REGISTERS='u_ring.ring_data* u_ring.packet_*' SPARE_KINDS="$(ECO1_SPARE_KINDS)" \
	  SPARE_TARGET=_22003_ SPARE_REPORT=$(ECO1_DIR)/$(FLOORPLAN)/spare_distance.txt SPARE_LISTED=4 \
	  $(PNR_BATCH) scripts/spare_distance.tcl > $(ECO1_DIR)/$(FLOORPLAN)/spare_distance.log 2>&1 \
	  || { tail -n 5 $(ECO1_DIR)/$(FLOORPLAN)/spare_distance.log; false; }
	@grep '^spare distance:' $(ECO1_DIR)/$(FLOORPLAN)/spare_distance.log
	@cat $(ECO1_DIR)/$(FLOORPLAN)/spare_distance.txt

# Compare the changed slice's timing views with the release's, corner by corner: how many tables differ and by how
# much, for the integration notes. It reads the views that the two builds of the floorplan wrote.
.PHONY: eco1-view-compare
eco1-view-compare:
	@mkdir -p $(ECO1_DIR)/$(FLOORPLAN)
	@for corner in ss ff tt; do \
	  python3 scripts/view_compare.py "$(FLOORPLAN) $$corner" $(RELEASE_ROOT)/bpc_slice/bpc_slice_$$corner.lib \
	    $(ECO1_DIR)/$(FLOORPLAN)/bpc_slice/bpc_slice_$$corner.lib || exit 1; \
	done | tee $(ECO1_DIR)/$(FLOORPLAN)/view_compare.txt; test $${PIPESTATUS[0]} -eq 0

# Compare every net's capacitance in sign-off's SS extraction of the release and of the changed slice, with the
# nets named in NETS shown on their own
.PHONY: eco1-net-caps eco1-port-path
NETS ?=
eco1-net-caps:
	@python3 scripts/spef_compare.py "$(FLOORPLAN) SS" $(RELEASE_SIGNOFF_OUT)/bpc_slice/parasitics/SS.spef \
	  $(ECO1_DIR)/$(FLOORPLAN)/signoff/bpc_slice/parasitics/SS.spef $(NETS)

# Report the worst setup and hold paths from the input port PORT on the slice's final database at SS: the release's,
# or the changed slice's with ECO=eco1
PORT ?=
eco1-port-path:
	@test -n "$(PORT)" || { echo "port path: FAIL, give PORT"; false; }
	@mkdir -p $(SLICE_BUILD)/logs
	@$(SLICE_ENV) PORT_FROM='$(PORT)' $(PNR_BATCH) scripts/port_path.tcl > $(SLICE_BUILD)/logs/port_path.log 2>&1 \
	  || { tail -n 5 $(SLICE_BUILD)/logs/port_path.log; false; }
	@grep '^port path:' $(SLICE_BUILD)/logs/port_path.log
