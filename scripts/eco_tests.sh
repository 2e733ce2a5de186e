#!/usr/bin/env bash
# Regression of the ECO stage: every change list of an expectations file, run on a copy of the routed layouts of
# the floorplan that FLOORPLAN names (row by default), each judged by the stage's exit status, its log, its output
# database and the unchanged base.
# Usage: scripts/eco_tests.sh [expectations], by default tests/cases/eco_expect.txt
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "eco tests: FAIL, $1"
    exit 1
}

floorplan=${FLOORPLAN:-row}
build_root=$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -s floorplan-settings FLOORPLAN="$floorplan" \
    | sed -n 's/^BUILD_ROOT=//p')
[ -n "$build_root" ] || fail "make gives no build folder for the floorplan '$floorplan'"
expect=$(realpath "${1:-tests/cases/eco_expect.txt}")
copy=${ECO_COPY:-$build_root/eco_tests}
threads=${THREADS:-4}
limit=${ECO_TEST_SECONDS:-1800}
logs=$copy/build/eco_tests

[ -f "$expect" ] || fail "no expectations file $expect"
echo "eco tests: floorplan $floorplan, lists of $expect"
make --no-print-directory eco-copy FLOORPLAN="$floorplan" ECO_COPY="$copy" || fail "the copy $copy could not be made"
mkdir -p "$logs"

# Hash the layout that a stop must leave as it was
base_of() {
    sha256sum "$copy/$build_root/$1/detail_route.odb" "$copy/$build_root/$1/final.def" 2> /dev/null \
        | awk '{print $1}' | tr '\n' ' '
}

cases=0
missed=0
rows=()
while read -r level list mode outcome text; do
    case $level in '' | '#'*) continue ;; esac
    cases=$((cases + 1))
    seconds=""
    case $level in
        bpc_engine) target=engine-eco variable=ENGINE ;;
        bpc_slice) target=slice-eco variable=SLICE ;;
        *) fail "$expect names the level '$level'" ;;
    esac
    case $mode:$outcome in metal:pass | metal:stop | all:pass | all:stop) ;; *)
        fail "$expect gives mode '$mode' and outcome '$outcome' for $list" ;;
    esac
    changes=tests/cases/$list.tcl
    layout=$copy/$build_root/$level
    stage_log=$layout/logs/eco.log
    log=$logs/$list.log
    why=""
    if [ ! -f "$copy/$changes" ]; then
        why="no list $changes"
    elif [ ! -f "$layout/detail_route.odb" ]; then
        # Judge no list on a level that is not routed, because make would build the whole level in the copy.
        why="$level is not routed in $build_root"
    else
        before=$(base_of $level)
        rm -f "$stage_log"
        start=$SECONDS
        # Take the routed database as it is, so that a flow script changed since the build reruns no earlier stage.
        timeout "$limit" make --no-print-directory -C "$copy" -o $build_root/$level/detail_route.odb $target \
            FLOORPLAN=$floorplan ${variable}_ECO_MODE=$mode ${variable}_ECO_CHANGES=$changes THREADS=$threads \
            > "$log.make" 2>&1
        status=$?
        seconds=$((SECONDS - start))
        [ -f "$stage_log" ] && cp "$stage_log" "$log"
        after=$(base_of $level)
        stop_line=$(grep -m 1 "^eco: STOP ($mode mode): " "$log" 2> /dev/null)
        if [ $status = 124 ]; then
            why="timed out after $limit s"
        elif ! grep -qxF "eco: change list $changes, $mode mode" "$log" 2> /dev/null; then
            why="the stage did not apply the list (exit status $status)"
        elif [ "$outcome" = pass ]; then
            if [ $status != 0 ]; then
                why="exit status $status${stop_line:+: $stop_line}"
            elif [ -n "$stop_line" ]; then
                why="a stop line and exit status 0"
            elif [ ! -f "$layout/eco.odb" ]; then
                why="no eco.odb"
            elif [ -n "$text" ] && ! grep -q "^$(printf '%s' "$text" | sed 's/[][\.*^$/]/\\&/g')" "$log"; then
                why="no line beginning '$text'"
            fi
        else
            if [ $status = 0 ]; then
                why="the stage passed"
            elif [ -z "$stop_line" ]; then
                why="exit status $status without a stop line"
            elif [[ "$stop_line" != *"$text"* ]]; then
                why="stopped otherwise: $stop_line"
            elif [ -f "$layout/eco.odb" ]; then
                why="eco.odb was written"
            elif [ "$before" != "$after" ]; then
                why="the routed database or final DEF changed"
            fi
        fi
    fi
    if [ -z "$why" ]; then
        result="as expected"
    else
        result="MISSED: $why"
        missed=$((missed + 1))
    fi
    rows+=("$(printf '%-10s %-38s %-5s %-4s %5s s  %s' $level $list $mode $outcome "${seconds:--}" "$result")")
    echo "${rows[-1]}"
done < "$expect"

[ $cases -gt 0 ] || fail "$expect lists no case"
echo
if [ $missed = 0 ]; then
    echo "eco tests: PASS, all $cases lists as expected; logs in $logs"
else
    echo "eco tests: FAIL, $missed of $cases lists not as expected; logs in $logs"
    exit 1
fi
