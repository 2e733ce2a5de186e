#!/bin/sh
# Deliberate test bug: spare groups moved into one corner
set -eu
cd "$(dirname "$0")/../.."

# Take the layout command from the tool settings and the engine's folder from the flow settings.
# The floorplan is the first argument, row by default, and never taken from the environment, because make
# exports FLOORPLAN to every command it runs.
layout=$(printf 'print:\n\t@echo $(PNR_BATCH)\n' | make --no-print-directory -s -f tools/tools.mk -f - print)
build=$(printf 'print:\n\t@echo $(ENGINE_BUILD)\n' | make --no-print-directory -s -f flow/flow.mk -f - print \
    FLOORPLAN=${1:-row})

# Edit the placed engine in place
BUILD_DIR=$build CHECK_STAGE=${CHECK_STAGE:-detail_place} $layout tests/faults/move_spares.tcl
