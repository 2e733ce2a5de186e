#!/bin/sh
# Deliberate test bug: channel between the engine columns widened to 14 um
set -eu
cd "$(dirname "$0")/../.."

# Take the layout command from the tool settings and the quad slice's folder from the flow settings
layout=$(printf 'print:\n\t@echo $(PNR_BATCH)\n' | make --no-print-directory -s -f tools/tools.mk -f - print)
build=$(printf 'print:\n\t@echo $(SLICE_BUILD)\n' | make --no-print-directory -s -f flow/flow.mk -f - print FLOORPLAN=quad)

# Edit the placed slice in place
BUILD_DIR=$build CHECK_STAGE=${CHECK_STAGE:-detail_place} $layout tests/faults/widen_channel.tcl
