#!/bin/sh
# Run the slice testbench in Verilator
set -eu
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
bench_dir=${BENCH_DIR:-build/tb}
work=$bench_dir/verilator
logs=$bench_dir/logs
mkdir -p "$work" "$logs"

# Read the top, the files, the runs and the core clock period from the design description
python3 - "$design" > "$work/bench.env" <<'PY'
import json
import shlex
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
print("top=" + shlex.quote(bench["top"]))
print("files=" + shlex.quote(" ".join(files)))
print("period=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
print("runs=" + shlex.quote("\n".join(bench["plusargs"])))
PY
. "$work/bench.env"

# Add the macro models
models=$(ls macros/*.sv)

echo "building $top"
verilator --binary --timing -j 3 -Wno-fatal --top "$top" -Mdir "$work" \
    $models $files > "$logs/build.log" 2>&1 || {
    tail -20 "$logs/build.log"
    echo "build failed, see $logs/build.log"
    exit 1
}

echo "$runs" | while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$logs/$name.log"
    start=$(date +%s.%N)
    "$work/V$top" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict"
    grep -q -E '%Error|^ERROR' "$log" && [ "$verdict" = "BENCH PASS" ] && verdict="BENCH PASS with errors"
    echo "$name: $verdict in $seconds s"
    grep '^FIGURE' "$log" | sed 's/^/  /' || true
    grep -E '^ERROR' "$log" | head -3 | sed 's/^/  /' || true
done | tee "$logs/summary.txt"

if grep -q -v -E ': BENCH PASS in|^  FIGURE' "$logs/summary.txt"; then
    echo "some runs failed, logs in $logs"
    exit 1
fi
echo "every run passed"
