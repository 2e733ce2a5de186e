#!/usr/bin/env bash
# Netlist against RTL equivalence
#
# usage: tools/equiv.sh TOP NETLIST STAGES WORK RTL_FILES..
# EQUIV_LIBS names the Liberty files, EQUIV_CLOCKS the clock ports, EQUIV_REF_OPTIONS more options of the reference,
# such as the black boxes, EQUIV_RESET the reset held at the start (PORT: VALUE, ...), for EQUIV_RESET_CYCLES, and
# EQUIV_GOLDEN_X dont_care where the reference has an x that the netlist may take as any value.
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$3
work=$4
shift 4

# work in the real folder, with the inputs one folder below
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# write the reference without the scan outputs
echo "equiv: writing the reference of $top"
lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
read -r -a ref_options <<< "${EQUIV_REF_OPTIONS:-}"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out "${ref_options[@]}" \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "$@"

# take the scan outputs off a copy of the netlist
echo "equiv: copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text).start()
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(";")
header = re.sub(r"\s*\\?scan_out\b\s*,", "", body[:header_end])
header = re.sub(r",\s*\\?scan_out\b\s*(?=\))", "", header)
rest = re.sub(r"\boutput(\s+(?:wire\s+)?\[[^\]]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body[header_end:])
open(target, "w").write(text[:start] + header + rest + text[end:])
PY

# copy the synthesis stages as hints
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi

# write the job
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libs=$(printf "'%s', " $EQUIV_LIBS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${libs%, }]"
  echo "mode: replace"
  echo "golden_x: ${EQUIV_GOLDEN_X:-free}"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {$EQUIV_RESET}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
  fi
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

# prove
echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equiv: PASS $top" ;;
  1) echo "equiv: FAIL $top, not equivalent (see $work/equiv.log)" ;;
  2) echo "equiv: FAIL $top, no answer (see $work/equiv.log)" ;;
  *) echo "equiv: FAIL $top, exit $status (see $work/equiv.log)" ;;
esac
exit $status
