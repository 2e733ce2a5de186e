#!/bin/sh
# Context check against a raised hold minimum
set -u
cd "$(dirname "$0")/.."

out=build/sta/fault
minimum=${CONTEXT_FAULT_MINIMUM:-40}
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
make -s check-context FLAT_BUILD=$out FLAT_SIGNOFF_DIR=${FLAT_SIGNOFF_DIR:-build/signoff} CONTEXT_MODES=func \
    CONTEXT_CORNERS=FF CONTEXT_ENGINE_SDC=$out/bpc_engine.sdc THREADS=${THREADS:-4} > $out/check.log 2>&1 || status=$?
grep -E '^context: (func FF (over|within)|FAIL|PASS)' $out/check.log
if [ $status -ne 0 ] && grep -q '^context: func FF over budget in .*link inputs' $out/check.log \
    && ! grep -q missing $out/check.log; then
    echo "context fault: PASS, the check fails on the raised minimum"
else
    echo "context fault: FAIL, the check did not fail on the raised minimum (log in $out/check.log)"
    exit 1
fi
