#!/bin/sh
# Bench and synthesis of the engine at other compare widths
set -eu
cd "$(dirname "$0")/.."

# Usage: width_sweep.sh bench|synth WIDTH...
action=$1
shift
root=${WIDTH_BUILD:-build/width}

for width in "$@"; do
    case $width in
        4|5|6|7|8|9|10|11|12|13|14|15|16) ;;
        *) echo "width $width is outside 4 to 16"; exit 1 ;;
    esac
    dir=$root/$width
    mkdir -p "$dir"

    # Copy the package with the width changed, and point a copy of each design description at it
    sed "s/localparam int COMPARE_BYTES = [0-9]*;/localparam int COMPARE_BYTES = $width;/" rtl/common/bpc_pkg.sv > "$dir/bpc_pkg.sv"
    grep -q "COMPARE_BYTES = $width;" "$dir/bpc_pkg.sv" || { echo "width $width: package not rewritten"; exit 1; }
    for description in design.json designs/bpc_engine.json; do
        python3 - "$description" "$dir/bpc_pkg.sv" "$dir/$(basename "$description")" <<'PY'
import json
import sys

design = json.load(open(sys.argv[1]))
files = [sys.argv[2] if name == "rtl/common/bpc_pkg.sv" else name for name in design["files"]]
if files == design["files"]:
    sys.exit("no package in " + sys.argv[1])
design["files"] = files
json.dump(design, open(sys.argv[3], "w"), indent=2)
PY
    done

    case $action in
        bench)
            echo "width $width: bench"
            DESIGN=$dir/design.json BENCH_DIR=$dir/tb scripts/run_bench.sh > "$dir/bench.log" 2>&1 || {
                tail -5 "$dir/bench.log"
                echo "width $width: bench FAILED"
                exit 1
            }
            grep -E 'BENCH|FIGURE' "$dir/bench.log" | sed "s/^/width $width: /"
            ;;
        synth)
            echo "width $width: synthesis"
            make --no-print-directory synth-engine ENGINE_BUILD=$dir/bpc_engine \
                ENGINE_FILES="$(python3 -c "import json; print(' '.join(json.load(open('$dir/bpc_engine.json'))['files']))")" \
                > "$dir/synth.log" 2>&1 || { tail -5 "$dir/synth.log"; echo "width $width: synthesis FAILED"; exit 1; }
            grep -E '^count' "$dir/synth.log" | sed "s/^/width $width: /"
            ;;
        *)
            echo "unknown action $action"
            exit 1
            ;;
    esac
done
