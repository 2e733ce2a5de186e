#!/usr/bin/env bash
# Rebuild and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
# The release bars by default. A run that writes runs/signoff.csv anew takes SIGNOFF_FLAGS=--record, because a
# release compares its figures with that record and can't write it.
read -r -a flags <<< "${SIGNOFF_FLAGS---release}"
dry_run=0
[ "${1:-}" = "--dry-run" ] && dry_run=1

# Take the floorplan's build folder, sign-off configurations and variant options from make. The settings are
# read with make's flags cleared, because under make -n the inner make would only print its commands.
floorplan=${FLOORPLAN:-row}
if ! settings=$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -s floorplan-settings FLOORPLAN="$floorplan"); then
    echo "sign-off: FAIL, make gives no settings for the floorplan '$floorplan'"
    exit 1
fi
declare -A setting
while IFS='=' read -r key value; do
    setting[$key]=$value
done <<< "$settings"
for key in BUILD_ROOT ENGINE_CONFIG SLICE_CONFIG SIGNOFF_OUT; do
    if [ -z "${setting[$key]:-}" ]; then
        echo "sign-off: FAIL, make gives no $key for the floorplan '$floorplan'"
        exit 1
    fi
done
build_root=${setting[BUILD_ROOT]}
read -r -a variant <<< "${setting[SIGNOFF_VARIANT]:-}"
out=${setting[SIGNOFF_OUT]}
logs=$out/logs

declare -A result note seconds made
steps=()
# Start the summary with the run's header line. The summary is written again after every step, so that the hand-off
# manifest can name the run and the results of the steps before it.
header="Sign-off on commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown), $(date '+%Y-%m-%d %H:%M'), $threads threads, sign-off flags: ${flags[*]:-none}"
[ "$floorplan" = row ] || header="$header, floorplan $floorplan"
if [ $dry_run = 0 ]; then
    mkdir -p "$logs"
    rm -f "$logs"/*.log
    echo "$header" > "$out/summary.txt"
fi

# Format a number of seconds as hours, minutes and seconds
duration() {
    printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 % 3600 / 60)) $(($1 % 60))
}

# Write the summary: the header, a row for each step so far, and the last line, which says whether the run is
# complete: final or partial
write_summary() {
    local name time failed=0 not_run=0 open=0
    {
        echo "$header"
        echo
        printf '%-18s %-8s %8s  %s\n' step result time note
        for name in "${steps[@]}"; do
            time=-
            [ -n "${seconds[$name]:-}" ] && time=$(duration ${seconds[$name]})
            printf '%-18s %-8s %8s  %s\n' "$name" "${result[$name]}" "$time" "${note[$name]}"
            case ${result[$name]} in
                FAIL) failed=$((failed + 1)) ;;
                "NOT RUN") not_run=$((not_run + 1)) ;;
                OPEN) open=$((open + 1)) ;;
            esac
        done
        echo
        if [ "$1" = partial ]; then
            echo "sign-off: in progress, ${#steps[@]} steps done, $failed failed, $open open, $not_run not run"
            return
        fi
        [ "${result[handoff]:-}" = PASS ] && echo "hand-off: $build_root/handoff, files and verdicts in $build_root/handoff/MANIFEST.txt"
        if [ $((failed + not_run + open)) = 0 ]; then
            echo "sign-off: PASS, all ${#steps[@]} steps passed"
        else
            echo "sign-off: FAIL, $failed failed, $open open, $not_run not run of ${#steps[@]} steps; logs in $logs"
        fi
    } > "$out/summary.txt"
    [ "$1" = final ] && [ $((failed + not_run + open)) = 0 ]
}

# Note a step as not run when a step it needs has not given its output
blocked() {
    local name=$1 need
    for need in $2; do
        if [ "${made[$need]:-0}" != 1 ]; then
            result[$name]="NOT RUN"
            note[$name]="needs $need"
            echo "sign-off: $name not run, it needs $need"
            [ $dry_run = 1 ] || write_summary partial
            return 0
        fi
    done
    return 1
}

# Give the last line of a log that is not make's own
last_line() {
    grep -v -e '^make' -e '^[[:space:]]*$' "$1" | tail -n 1 | cut -c 1-100
}

# Run a make target after the steps it needs, judged by its exit status: name, needs, command
step() {
    local name=$1 needs=$2
    shift 2
    steps+=("$name")
    blocked "$name" "$needs" && return
    if [ $dry_run = 1 ]; then
        echo "$name: $*"
        made[$name]=1
        return
    fi
    echo "sign-off: $name started at $(date +%H:%M:%S)"
    local start=$SECONDS log=$logs/$name.log
    if "$@" > "$log" 2>&1; then
        result[$name]=PASS
        note[$name]=""
        made[$name]=1
    else
        result[$name]=FAIL
        note[$name]=$(last_line "$log")
    fi
    seconds[$name]=$((SECONDS - start))
    echo "sign-off: $name ${result[$name]} in $(duration ${seconds[$name]})${note[$name]:+ (${note[$name]})}"
    write_summary partial
}

# Run the sign-off command on one level after the steps it needs: name, needs, level, configuration, and the
# folder of the runs with the variant options, by default the floorplan's. Only exit status 0 with the verdict PASS
# in the run's report.json passes. A run that wrote its report still lets the flat checks read its netlist and
# parasitics, even when it failed.
signoff_step() {
    local name=$1 needs=$2 level=$3 config=$4 runs=${5:-$out}
    local -a options=("${variant[@]}")
    [ $# -ge 6 ] && read -r -a options <<< "$6"
    local run=$runs/$level
    steps+=("$name")
    blocked "$name" "$needs" && return
    if [ $dry_run = 1 ]; then
        echo "$name: signoff run $config ${options[*]:+${options[*]} }${flags[*]} --out $run -j $threads"
        made[$name]=1
        return
    fi
    echo "sign-off: $name started at $(date +%H:%M:%S)"
    local start=$SECONDS log=$logs/$name.log status=0 verdict
    rm -f "$run/report.json"
    signoff run "$config" "${options[@]}" "${flags[@]}" --out "$run" -j "$threads" > "$log" 2>&1 || status=$?
    seconds[$name]=$((SECONDS - start))

    # Read the verdict and the checks that did not pass
    verdict=$(python3 - "$run/report.json" <<'PY' 2> /dev/null
import json
import sys

report = json.load(open(sys.argv[1]))
missed = [name for name, check in report["checks"].items() if check["status"] in ("fail", "error")]
pending = [name for name, check in report["checks"].items() if check["status"] == "open"]
words = [report["verdict"]]
if missed:
    words.append("failed: " + " ".join(missed))
if pending:
    words.append("open: " + " ".join(pending))
if report.get("not_run"):
    words.append("not run: " + " ".join(report["not_run"]))
print(", ".join(words))
PY
    )
    if [ -z "$verdict" ]; then
        result[$name]=FAIL
        note[$name]="no report, exit status $status: $(last_line "$log")"
    else
        made[$name]=1
        note[$name]="SIGNOFF $verdict"
        case "$status:$verdict" in
            "0:PASS") result[$name]=PASS ;;
            "0:OPEN"*) result[$name]=OPEN ;;
            *) result[$name]=FAIL ;;
        esac
    fi
    echo "sign-off: $name ${result[$name]} in $(duration ${seconds[$name]}) (${note[$name]})"
    write_summary partial
}

# Build the engine to GDS and its views from the routed database, and sign it off
step engine-synthesis "" make synth-engine FLOORPLAN=$floorplan THREADS=$threads
step slice-synthesis "" make synth-slice FLOORPLAN=$floorplan THREADS=$threads
step engine-layout "engine-synthesis" make engine-final FLOORPLAN=$floorplan THREADS=$threads
step engine-views "engine-layout" make engine-views FLOORPLAN=$floorplan ENGINE_VIEW_STAGE=final THREADS=$threads
signoff_step engine-signoff "engine-layout" bpc_engine "${setting[ENGINE_CONFIG]}"

# Build the slice to GDS on the routed engine's views, and sign it off
step slice-layout "slice-synthesis engine-views" make slice-final FLOORPLAN=$floorplan ENGINE_VIEW_STAGE=final THREADS=$threads
step slice-views "slice-layout" make slice-views FLOORPLAN=$floorplan ENGINE_VIEW_STAGE=final THREADS=$threads
signoff_step slice-signoff "slice-layout" bpc_slice "${setting[SLICE_CONFIG]}"

# Time the slice flat on the netlists and extraction of both sign-off runs
flat="FLAT_SIGNOFF_DIR=$out FLAT_STAGE=final FLAT_TOP=bpc_slice"
step flat-timing "engine-signoff slice-signoff" make flat-timing FLOORPLAN=$floorplan $flat THREADS=$threads
step engine-contexts "engine-signoff slice-signoff" make check-context FLOORPLAN=$floorplan $flat THREADS=$threads
step context-fault "engine-signoff slice-signoff" env FLOORPLAN=$floorplan FLAT_SIGNOFF_DIR=$out THREADS=$threads \
    sh scripts/context_fault.sh
step clock-tree "engine-signoff slice-signoff" make clock-report FLOORPLAN=$floorplan $flat THREADS=$threads
step ir-split "engine-signoff slice-signoff" make ir-split IR_ENGINE_RUN=$out/bpc_engine IR_SLICE_RUN=$out/bpc_slice

# Check the routed databases and netlists, and the reset in four states
step step-paths "engine-layout" make step-paths FLOORPLAN=$floorplan STEP_STAGE=final THREADS=$threads
step slvt-share "engine-layout slice-layout" make check-slvt FLOORPLAN=$floorplan CHECK_STAGE=final
# Judge the engine's floorplan on its placed database, because its utilization target is a placement figure
# and the routed database also counts repair buffers and fill.
step floorplan-engine "engine-layout" make check-floorplan FLOORPLAN=$floorplan CHECK_STAGE=detail_place THREADS=$threads
step floorplan-slice "slice-layout" make check-floorplan-slice FLOORPLAN=$floorplan CHECK_STAGE=final THREADS=$threads
step scan-engine "engine-layout" make scan-shift-engine FLOORPLAN=$floorplan
step scan-slice "engine-layout slice-layout" make scan-shift-slice FLOORPLAN=$floorplan
step reset-x "" make reset-check

# Run every ECO change list of the tests on a copy of both routed levels
step eco-tests "engine-layout slice-layout" make eco-tests FLOORPLAN=$floorplan THREADS=$threads

# Package the signed layouts and their views for chip integration
step handoff "engine-signoff slice-signoff" make handoff FLOORPLAN=$floorplan

# ECO 1 of the released slice. The rebuilt release layouts are compared with the released hashes first, because
# the change list may only land on the layout that was signed off.
if ! eco_settings=$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -s floorplan-settings FLOORPLAN="$floorplan" ECO=eco1); then
    echo "sign-off: FAIL, make gives no ECO 1 settings for the floorplan '$floorplan'"
    exit 1
fi
declare -A eco_setting
while IFS='=' read -r key value; do
    eco_setting[$key]=$value
done <<< "$eco_settings"
eco_out=${eco_setting[SIGNOFF_OUT]}
eco=(FLOORPLAN=$floorplan ECO=eco1 THREADS=$threads)
step eco1-release "engine-layout slice-layout" sh eco/check_release.sh $floorplan $build_root
step eco1-tree "" make eco1-tree
step eco1-bench "eco1-tree" make eco1-bench THREADS=$threads
step eco1-synthesis "eco1-tree" make eco1-synth THREADS=$threads
step eco1-equivalence "eco1-synthesis" make eco1-equiv THREADS=$threads
step eco1-layout "eco1-release eco1-synthesis engine-signoff" make slice-final eco1-links "${eco[@]}"
step eco1-views "eco1-layout" make slice-views "${eco[@]}"
signoff_step eco1-signoff "eco1-layout eco1-synthesis" bpc_slice "${eco_setting[SLICE_CONFIG]}" "$eco_out" ""

# Run the project's checks on the changed slice with the release engine
flat="FLAT_SIGNOFF_DIR=$eco_out FLAT_STAGE=final FLAT_TOP=bpc_slice"
step eco1-flat-timing "engine-signoff eco1-signoff" make flat-timing "${eco[@]}" $flat
step eco1-contexts "engine-signoff eco1-signoff" make check-context "${eco[@]}" $flat
step eco1-clock-tree "engine-signoff eco1-signoff" make clock-report "${eco[@]}" $flat
step eco1-ir-split "engine-signoff eco1-signoff" make ir-split "${eco[@]}" IR_ENGINE_RUN=$eco_out/bpc_engine \
    IR_SLICE_RUN=$eco_out/bpc_slice
step eco1-slvt-share "eco1-layout" make check-slvt "${eco[@]}" CHECK_STAGE=final
step eco1-floorplan-engine "engine-layout" make check-floorplan "${eco[@]}" CHECK_STAGE=detail_place
step eco1-floorplan-slice "eco1-layout" make check-floorplan-slice "${eco[@]}" CHECK_STAGE=final
step eco1-scan-slice "eco1-layout" make scan-shift-slice "${eco[@]}"
step eco1-reset-x "eco1-tree" make eco1-reset-check
step eco1-netlist-bench "eco1-layout" make eco1-netlist-bench "${eco[@]}"
step eco1-handoff "engine-signoff eco1-signoff" make handoff "${eco[@]}"

# ECO 2 of the released engine, under the slice of release 1.2. The changed engine starts from the rebuilt release
# engine, and the slice top from the changed slice of ECO 1, each compared with its released hash first.
if ! eco2_settings=$(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -s floorplan-settings FLOORPLAN="$floorplan" ECO=eco2); then
    echo "sign-off: FAIL, make gives no ECO 2 settings for the floorplan '$floorplan'"
    exit 1
fi
declare -A eco2_setting
while IFS='=' read -r key value; do
    eco2_setting[$key]=$value
done <<< "$eco2_settings"
eco2_out=${eco2_setting[SIGNOFF_OUT]}
eco2=(FLOORPLAN=$floorplan ECO=eco2 THREADS=$threads)
step eco2-tree "" make eco2-tree
step eco2-bench "eco2-tree" make eco2-bench THREADS=$threads
step eco2-synthesis "eco2-tree" make eco2-synth THREADS=$threads
step eco2-equivalence "eco2-synthesis" make eco2-equiv THREADS=$threads
step eco2-engine-layout "eco1-release eco2-synthesis" make engine-final engine-views "${eco2[@]}"
signoff_step eco2-engine-signoff "eco2-engine-layout eco2-synthesis" bpc_engine "${eco2_setting[ENGINE_CONFIG]}" \
    "$eco2_out" ""
step eco2-slice-layout "eco1-layout eco2-engine-layout" make slice-final slice-views "${eco2[@]}"
signoff_step eco2-slice-signoff "eco2-slice-layout eco2-engine-signoff" bpc_slice "${eco2_setting[SLICE_CONFIG]}" \
    "$eco2_out" ""

# Run the project's checks on the changed engine under the slice of release 1.2
flat="FLAT_SIGNOFF_DIR=$eco2_out FLAT_STAGE=final FLAT_TOP=bpc_slice"
step eco2-flat-timing "eco2-engine-signoff eco2-slice-signoff" make flat-timing "${eco2[@]}" $flat
step eco2-contexts "eco2-engine-signoff eco2-slice-signoff" make check-context "${eco2[@]}" $flat
step eco2-clock-tree "eco2-engine-signoff eco2-slice-signoff" make clock-report "${eco2[@]}" $flat
step eco2-ir-split "eco2-engine-signoff eco2-slice-signoff" make ir-split "${eco2[@]}" \
    IR_ENGINE_RUN=$eco2_out/bpc_engine IR_SLICE_RUN=$eco2_out/bpc_slice
step eco2-step-paths "eco2-engine-layout" make step-paths "${eco2[@]}" STEP_STAGE=final
step eco2-slvt-share "eco2-slice-layout" make check-slvt "${eco2[@]}" CHECK_STAGE=final
# The changed engine is judged on its final database, which is all that its build holds, with the change's spare
step eco2-floorplan-engine "eco2-engine-layout" make check-floorplan "${eco2[@]}" CHECK_STAGE=final
step eco2-floorplan-slice "eco2-slice-layout" make check-floorplan-slice "${eco2[@]}" CHECK_STAGE=final
step eco2-scan-engine "eco2-engine-layout" make scan-shift-engine "${eco2[@]}"
step eco2-scan-slice "eco2-slice-layout" make scan-shift-slice "${eco2[@]}"
step eco2-reset-x "eco2-tree" make eco2-reset-check
step eco2-handoff "eco2-engine-signoff eco2-slice-signoff" make handoff "${eco2[@]}"

[ $dry_run = 1 ] && exit 0

# Write the complete summary, and pass only when every step passed
write_summary final
status=$?
echo
cat "$out/summary.txt"
exit $status
