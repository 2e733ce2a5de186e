#!/bin/sh
# Four-state reset check of the slice
set -eu
cd "$(dirname "$0")/.."

work=build/tb/reset_x
mkdir -p "$work"

# Take the four-state simulator from the tool settings unless SIM is given
if [ -z "${SIM:-}" ]; then
    SIM=$(printf 'print:\n\t@echo $(SIM)\n' | make --no-print-directory -s -f tools/tools.mk -f - print)
fi
[ -n "$SIM" ] || { echo "no simulator set in tools/tools.mk"; exit 1; }

# List the design, its macro models and the bench, unless a list is given
list=${RESET_X_FILES:-$work/files.f}
if [ -z "${RESET_X_FILES:-}" ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "${DESIGN:-design.json}" > "$list"
    ls macros/*.sv >> "$list"
    echo tb/bpc_reset_x_tb.sv >> "$list"
fi

echo "running bpc_reset_x_tb on $(wc -l < "$list") files"
status=0
$SIM -f "$list" --top bpc_reset_x_tb > "$work/run.log" 2>&1 || status=$?
grep -v '^ *$' "$work/run.log" | tail -15

if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$work/run.log"; then
    echo "reset check FAILED, log in $work/run.log"
    exit 1
fi
echo "reset check passed"
