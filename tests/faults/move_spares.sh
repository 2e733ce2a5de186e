#!/bin/sh
# Deliberate test bug: spare groups moved into one corner
set -eu
cd "$(dirname "$0")/../.."

# Take the layout command from the tool settings, and edit the placed engine in place
layout=$(printf 'print:\n\t@echo $(PNR_BATCH)\n' | make --no-print-directory -s -f tools/tools.mk -f - print)
CHECK_STAGE=${CHECK_STAGE:-detail_place} $layout tests/faults/move_spares.tcl
