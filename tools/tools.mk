# Tool commands

# thread count for every tool
THREADS ?= 4

# simulator
SIM := poppy sim
SIM_LINT := poppy verilate

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := $(SYNTH) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# place and route, OpenROAD command line
PNR := laypnr
PNR_BATCH := $(PNR) -exit -no_init -threads $(THREADS)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
