#!/bin/sh
# Scan shift simulation of a stitched netlist
set -eu
cd "$(dirname "$0")/.."

level=${1:-bpc_engine}
engine_netlist=${ENGINE_NETLIST:-build/bpc_engine/final.v}
slice_netlist=${SLICE_NETLIST:-build/bpc_slice/final.v}
work=${SCAN_WORK:-build/scan_shift}/$level
mkdir -p "$work" build/scan_shift

# Pick the netlists, chain count and testbench define of the level
case $level in
    bpc_engine)
        netlists=$engine_netlist
        trace_options="--chains 4"
        define=""
        ;;
    bpc_slice)
        netlists="$slice_netlist $engine_netlist"
        trace_options="--chains 20 --block bpc_engine:4"
        define="-DSCAN_SLICE"
        ;;
    *)
        echo "unknown level $level"
        exit 1
        ;;
esac
for netlist in $netlists; do
    [ -f "$netlist" ] || { echo "scan shift FAILED: no netlist $netlist"; exit 1; }
done

# Take the four-state simulator from the tool settings unless SIM is given
if [ -z "${SIM:-}" ]; then
    SIM=$(printf 'print:\n\t@echo $(SIM)\n' | make --no-print-directory -s -f tools/tools.mk -f - print)
fi
[ -n "$SIM" ] || { echo "no simulator set in tools/tools.mk"; exit 1; }

# Build functional cell models from the kit's Liberty, all three threshold flavors, once for both floorplans
cells=build/scan_shift/cells.v
if [ ! -s "$cells" ]; then
    echo "scan: cell models from Liberty"
    liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    reads=""
    for group in AO INVBUF OA SIMPLE SEQ; do
        for flavor in RVT LVT SLVT; do
            for file in "$liberty_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*; do
                reads="$reads read_liberty -ignore_miss_func $file;"
            done
        done
    done
    yosys -q -p "$reads write_verilog -noattr $cells.new" > build/scan_shift/cells.log 2>&1
    mv "$cells.new" "$cells"
fi

# Trace the chains through the netlists, for each one's length and polarity
echo "scan: tracing $level in $netlists"
traced=0
python3 scripts/scan_shift.py --top "$level" $trace_options --plusargs "$work/plusargs" $netlists > "$work/trace.txt" || traced=$?
cat "$work/trace.txt"
spares=$(sed -n 's/^trace: .*, \([0-9]*\) of them spare$/\1/p' "$work/trace.txt")

# List the cells, the macro and clock gate models, the netlists and the testbench
list=$work/files.f
{
    echo "$cells"
    ls macros/*.sv
    echo "$netlists" | tr ' ' '\n'
    echo tb/bpc_scan_tb.sv
} > "$list"
python3 - "$list" > "$work/stubs.v" <<'PY'
import re
import sys

# Give the tap cells, which have no function, empty models
files = [line.strip() for line in open(sys.argv[1]) if line.strip()]
known = set()
used = set()
for path in files:
    text = open(path).read()
    known.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    used.update(re.findall(r"^\s*(TAPCELL\w*_ASAP7_75t_\w+)\s", text, flags=re.M))
for name in sorted(used - known):
    print(f"module {name};\nendmodule")

# Give every other drive of the clock gate the function of the modelled one
gate_model = "ICGx1_ASAP7_75t_R"
gates = set()
for path in files:
    gates.update(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", open(path).read(), flags=re.M))
for name in sorted(gates - known):
    print(f"module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);")
    print(f"  {gate_model} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));")
    print("endmodule")
PY
echo "$work/stubs.v" >> "$list"

echo "scan: simulating $level"
status=0
$SIM -f "$list" $define --top bpc_scan_tb $(cat "$work/plusargs") > "$work/run.log" 2>&1 || status=$?
grep '^scan:' "$work/run.log" || tail -20 "$work/run.log"

if [ "$status" -ne 0 ] || [ "$traced" -ne 0 ] || ! grep -q '^BENCH PASS$' "$work/run.log"; then
    echo "scan shift FAILED for $level, log in $work/run.log"
    exit 1
fi
echo "scan shift passed for $level, ${spares:-no} spare flops among the shifted ones"
