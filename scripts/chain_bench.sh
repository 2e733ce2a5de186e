#!/bin/sh
# Ring chain testbench in Verilator, at RTL or on a slice netlist
set -u
cd "$(dirname "$0")/.."

mode=${1:-rtl}
tree=${TREE:-.}
work=${CHAIN_WORK:-build/chain_bench}/$mode
cells=${CELLS:-build/scan_shift/cells.v}
seconds=${RUN_SECONDS:-300}
threads=${THREADS:-4}
runs=${CHAIN_RUNS:-"load ring_reset core_reset"}

stop() {
    echo "$1"
    echo "CHAIN BENCH FAIL ($mode)"
    exit 1
}

case $mode in
    rtl|netlist) ;;
    *) stop "unknown mode $mode, give rtl or netlist" ;;
esac
[ -f "$tree/design.json" ] || stop "no design description $tree/design.json"
[ -f "$tree/tb/bpc_chain_tb.sv" ] || stop "no chain testbench $tree/tb/bpc_chain_tb.sv"
mkdir -p "$work"
work=$(cd "$work" && pwd)
tree=$(cd "$tree" && pwd)

# List the RTL sources, leaving out the slice's own files on a netlist
python3 - "$tree/design.json" "$mode" > "$work/rtl.f" <<'PY' || stop "cannot read $tree/design.json"
import json
import sys

design = json.load(open(sys.argv[1]))
for path in design["files"]:
    if sys.argv[2] == "netlist" and path.startswith("rtl/slice/"):
        continue
    print(path)
PY

# Take the slice netlist, and the engine netlist if one is given
list=$work/files.f
: > "$list"
if [ "$mode" = netlist ]; then
    slice_netlist=${SLICE_NETLIST:-}
    [ -n "$slice_netlist" ] || stop "SLICE_NETLIST is not set"
    [ -f "$slice_netlist" ] || stop "no slice netlist $slice_netlist"
    slice_netlist=$(cd "$(dirname "$slice_netlist")" && pwd)/$(basename "$slice_netlist")
    engine_netlist=${ENGINE_NETLIST:-}
    if [ -n "$engine_netlist" ]; then
        [ -f "$engine_netlist" ] || stop "no engine netlist $engine_netlist"
        engine_netlist=$(cd "$(dirname "$engine_netlist")" && pwd)/$(basename "$engine_netlist")
        grep -v '^rtl/engine/' "$work/rtl.f" > "$work/rtl.f.new" && mv "$work/rtl.f.new" "$work/rtl.f"
    fi

    # Build the cell models from the kit's Liberty once
    if [ ! -s "$cells" ]; then
        echo "chain: cell models from Liberty into $cells"
        mkdir -p "$(dirname "$cells")"
        liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
        reads=""
        for group in AO INVBUF OA SIMPLE SEQ; do
            for flavor in RVT LVT SLVT; do
                for file in "$liberty_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*; do
                    [ -f "$file" ] || stop "no Liberty file for $group $flavor in $liberty_dir"
                    reads="$reads read_liberty -ignore_miss_func $file;"
                done
            done
        done
        yosys -q -p "$reads write_verilog -noattr $cells.new" > "$work/cells.log" 2>&1 \
            || stop "cell models failed, see $work/cells.log"
        mv "$cells.new" "$cells"
    fi
    cells=$(cd "$(dirname "$cells")" && pwd)/$(basename "$cells")
    echo "$cells" >> "$list"
    echo "$slice_netlist" >> "$list"
    [ -n "$engine_netlist" ] && echo "$engine_netlist" >> "$list"

    # Model the tap cells as empty and every clock gate drive as the modelled one
    python3 - "$list" > "$work/stubs.v" <<'PY' || stop "cannot read the netlists"
import re
import sys

paths = [line.strip() for line in open(sys.argv[1]) if line.strip()]
defined = set()
instanced = set()
for path in paths:
    text = open(path).read()
    defined.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    instanced.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, flags=re.M))
for name in sorted(instanced - defined):
    if name.startswith("TAPCELL"):
        print(f"module {name};\nendmodule")
    elif name.startswith("ICGx") and name != "ICGx1_ASAP7_75t_R":
        print(f"module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);")
        print("  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));")
        print("endmodule")
PY
    echo "$work/stubs.v" >> "$list"
fi

# Add the RTL, the memory and clock gate models and the testbench
sed "s|^|$tree/|" "$work/rtl.f" >> "$list"
ls "$tree"/macros/*.sv >> "$list"
echo "$tree/tb/bpc_chain_tb.sv" >> "$list"
while read -r file; do
    [ -f "$file" ] || stop "missing source $file"
done < "$list"

# Build the chain
echo "chain: building the $mode chain of three slices, $(wc -l < "$list") files"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal --top bpc_chain_tb \
    -Mdir "$work/obj" -f "$list" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    stop "chain: build failed, see $work/build.log"
}
echo "chain: built in $(( $(date +%s) - start )) s"

# Run each test from the tree, where the case folders are
failed=0
for run in $runs; do
    log=$work/$run.log
    start=$(date +%s)
    status=0
    (cd "$tree" && timeout "$seconds" "$work/obj/Vbpc_chain_tb" "+test=$run") > "$log" 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    [ "$status" -eq 124 ] && verdict="timed out after $seconds s"
    [ -n "$verdict" ] || verdict="no verdict, exit $status"
    if [ "$verdict" = "BENCH PASS" ] && grep -q -E '^ERROR|%Error' "$log"; then
        verdict="BENCH PASS with errors"
    fi
    echo "chain $mode $run: $verdict in $elapsed s"
    grep -E '^ERROR|%Error' "$log" | head -3 | sed 's/^/  /'
    [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "$failed of the runs failed, logs in $work"
    echo "CHAIN BENCH FAIL ($mode)"
    exit 1
fi
echo "CHAIN BENCH PASS ($mode)"
