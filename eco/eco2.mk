# ECO 2: a refused register write shorter than 3 bytes sets the engine's ERROR bit
#
# The released sources stay as they are. ECO 1's patches and then ECO 2's are applied, in the order of ECO2_PATCHES,
# to a copy of the committed tree in build/eco2/tree, which is the patched design of release 1.2 with ECO 2.

ECO2_DIR := build/eco2
ECO2_TREE := $(ECO2_DIR)/tree
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_node.patch $(wildcard eco/eco2_model.patch) $(wildcard eco/eco2_bench.patch)

# design descriptions of the patched copy for its sign-off runs, with paths from the project's root
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_ENGINE_DESIGN := $(ECO2_DIR)/bpc_engine.json

.PHONY: eco2-tree

# Build the patched copy in a scratch folder, then bring over only the files whose content changed, so that the
# stamps below it follow content. A patch that does not apply cleanly stops the target.
eco2-tree:
	@rm -rf $(ECO2_DIR)/tree.new && mkdir -p $(ECO2_DIR)/tree.new
	@git ls-files -z --cached --others --exclude-standard | grep -z -v '^build/' \
	  | rsync -a --from0 --files-from=- ./ $(ECO2_DIR)/tree.new/
	@for patch in $(ECO2_PATCHES); do \
	  echo "ECO 2: applying $$patch"; \
	  patch -d $(ECO2_DIR)/tree.new -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "ECO 2: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO2_TREE)
	@rsync -rlc --delete --exclude /build $(ECO2_DIR)/tree.new/ $(ECO2_TREE)/
	@rm -rf $(ECO2_DIR)/tree.new
	@echo "ECO 2: patched copy in $(ECO2_TREE)"
	@python3 eco/design.py $(ECO2_TREE) $(ECO2_DESIGN) --label "ECO 2"
	@python3 eco/design.py $(ECO2_TREE) $(ECO2_ENGINE_DESIGN) --source designs/bpc_engine.json --label "ECO 2"

.PHONY: eco2-synth eco2-equiv

# Synthesize the patched engine with the release's synthesis script, in the copy's own build folder, and prove it
# equal to the patched RTL as the release's engine is proved
ECO2_NETLIST := $(ECO2_TREE)/build/bpc_engine/synth.v

eco2-synth:
	@test -f $(ECO2_TREE)/Makefile || { echo "ECO 2: no patched copy in $(ECO2_TREE), run make eco2-tree"; false; }
	+@$(MAKE) --no-print-directory -C $(ECO2_TREE) synth-engine THREADS=$(THREADS)

eco2-equiv:
	@test -f $(ECO2_NETLIST) || { echo "ECO 2: no patched synthesis $(ECO2_NETLIST)"; false; }
	+@$(MAKE) --no-print-directory -C $(ECO2_TREE) equiv-engine THREADS=$(THREADS)

# Spare cell that the change list takes in each floorplan's released engine, which the engine's floorplan check
# expects in use while every other spare stays free (run record ECO 2)
ECO2_SPARES_row := spare_g11_nand2
ECO2_SPARES_quad := spare_g10_nand2

# What the changed packages carry, and the release that they change
ECO2_CHANGE := ECO 2, a refused register write shorter than 3 bytes sets the engine's ERROR bit: a metal-only \
  change of the engine of release 1.2 ($(FLOORPLAN)), whose slice top it leaves as released

.PHONY: eco2-bench eco2-reset-check

# Run the patched copy's testbench with the slice's runs and with the engine's, which hold ECO 2's run, and its
# chain bench at RTL, in the copy. The slice's description already holds twelve runs, the most that sign-off allows.
eco2-bench:
	@test -f $(ECO2_TREE)/Makefile || { echo "ECO 2: no patched copy in $(ECO2_TREE), run make eco2-tree"; false; }
	@cd $(ECO2_TREE) && sh scripts/run_bench.sh
	@cd $(ECO2_TREE) && DESIGN=designs/bpc_engine.json BENCH_DIR=build/tb_engine sh scripts/run_bench.sh
	@cd $(ECO2_TREE) && THREADS=$(THREADS) sh scripts/chain_bench.sh rtl

# Check the patched copy's control outputs after reset, in four states
eco2-reset-check:
	@test -f $(ECO2_TREE)/Makefile || { echo "ECO 2: no patched copy in $(ECO2_TREE), run make eco2-tree"; false; }
	@cd $(ECO2_TREE) && sh scripts/check_reset_x.sh

# Compare the changed engine's timing views with the release engine's, and the slice's with release 1.2's, corner by
# corner. It reads the views that the builds of the floorplan wrote.
.PHONY: eco2-view-compare
eco2-view-compare:
	@mkdir -p $(ECO2_DIR)/$(FLOORPLAN)
	@for corner in ss ff tt; do \
	  python3 scripts/view_compare.py "$(FLOORPLAN) engine $$corner" $(RELEASE_ROOT)/bpc_engine/bpc_engine_$$corner.lib \
	    $(ECO2_DIR)/$(FLOORPLAN)/bpc_engine/bpc_engine_$$corner.lib || exit 1; \
	  python3 scripts/view_compare.py "$(FLOORPLAN) slice $$corner" $(ECO1_DIR)/$(FLOORPLAN)/bpc_slice/bpc_slice_$$corner.lib \
	    $(ECO2_DIR)/$(FLOORPLAN)/bpc_slice/bpc_slice_$$corner.lib || exit 1; \
	done | tee $(ECO2_DIR)/$(FLOORPLAN)/view_compare.txt; test $${PIPESTATUS[0]} -eq 0
