#!/bin/sh
# Context check against a raised hold minimum
set -u
cd "$(dirname "$0")/.."

# Take the floorplan's folders from the flow settings, row by default
floorplan=${FLOORPLAN:-row}
folders=$(printf 'print:\n\t@echo $(BUILD_ROOT) $(SIGNOFF_OUT)\n' | make --no-print-directory -s -f flow/flow.mk -f - print \
    FLOORPLAN=$floorplan) || { echo "context fault: FAIL, no folders for the floorplan '$floorplan'"; exit 1; }
set -- $folders
out=$1/sta/fault
signoff_out=${FLAT_SIGNOFF_DIR:-$2}

# Pick a minimum above every link input's hold figure of the floorplan. The quad's link inputs keep more than
# 45 ps at FF, so the row's 40 ps would not make the check fail there.
case $floorplan in
    quad) minimum=${CONTEXT_FAULT_MINIMUM:-200} ;;
    *) minimum=${CONTEXT_FAULT_MINIMUM:-40} ;;
esac
mkdir -p $out

# Raise the hold minimum of the engine's link inputs in a copy of its constraints
sed "s|-min 0 \$core_inputs|-min $minimum \$core_inputs|" constraints/bpc_engine.sdc > $out/bpc_engine.sdc
if cmp -s constraints/bpc_engine.sdc $out/bpc_engine.sdc; then
    echo "context fault: FAIL, the engine's constraints hold no link input minimum to raise"
    exit 1
fi
echo "context fault: link input hold minimum raised from 0 to $minimum ps in $out/bpc_engine.sdc"

# Run the check in func at FF on the same extraction, and expect it to fail on the link inputs alone
status=0
make -s check-context FLOORPLAN=$floorplan FLAT_BUILD=$out FLAT_SIGNOFF_DIR=$signoff_out CONTEXT_MODES=func \
    CONTEXT_CORNERS=FF CONTEXT_ENGINE_SDC=$out/bpc_engine.sdc THREADS=${THREADS:-4} > $out/check.log 2>&1 || status=$?
grep -E '^context: (func FF (over|within)|FAIL|PASS)' $out/check.log
if [ $status -ne 0 ] && grep -q '^context: func FF over budget in .*link inputs' $out/check.log \
    && ! grep -q missing $out/check.log; then
    echo "context fault: PASS, the check fails on the raised minimum"
else
    echo "context fault: FAIL, the check did not fail on the raised minimum (log in $out/check.log)"
    exit 1
fi
