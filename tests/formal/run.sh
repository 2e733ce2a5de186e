#!/bin/sh
# Equivalence proofs of surviving mutants
set -eu
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/formal/run.sh [--planted] [need_high] [candidate] [ring_write] [queue_entry] [slot_gate] [retire_pace] [match_lead]"
    exit 2
}

# Read the options and the proof names
task=mutant
proofs=""
for argument in "$@"; do
    case $argument in
        --planted) task=planted ;;
        need_high | candidate | ring_write | queue_entry | slot_gate | retire_pace | match_lead) proofs="$proofs $argument" ;;
        *) usage ;;
    esac
done
proofs=${proofs:-need_high candidate ring_write queue_entry slot_gate retire_pace match_lead}
limit=${FORMAL_TIMEOUT:-3600}
FORMAL_DIR=${FORMAL_DIR:-build/formal}
export FORMAL_DIR

# Check the tools
for tool in sby yosys yosys-abc; do
    if ! command -v "$tool" > /dev/null; then
        echo "$tool is not installed, no proof was run"
        exit 1
    fi
done

# Copy an RTL file under the module name with _mutant appended and apply one
# sed edit, which must change exactly one line.
derive() {
    source=$1
    target=$2
    module=$3
    edit=$4
    sed "s/^module $module\b/module ${module}_mutant/" "$source" > "$target.renamed"
    if [ "$(grep -c "^module ${module}_mutant\b" "$target.renamed")" -ne 1 ]; then
        echo "module $module not found in $source"
        return 1
    fi
    sed "$edit" "$target.renamed" > "$target"
    changed=$(diff "$target.renamed" "$target" | grep -c '^>' || true)
    rm "$target.renamed"
    if [ "$changed" -ne 1 ]; then
        echo "the edit of $source changed $changed lines instead of one"
        return 1
    fi
    diff "$source" "$target" | grep '^>' | sed "s|^> *|  $target: |"
}

# Copy an RTL file under its own module name and apply one sed edit, which
# must change exactly one line
plant() {
    source=$1
    target=$2
    edit=$3
    sed "$edit" "$source" > "$target"
    changed=$(diff "$source" "$target" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "the edit of $source changed $changed lines instead of one"
        return 1
    fi
    diff "$source" "$target" | grep '^>' | sed "s|^> *|  $target: |"
}

# Copy the input FIFO without its own concurrent assertion, which the slang
# front end cannot read
strip_link_check() {
    target=$1/bpc_eng_link_rx.sv
    sed '/^  \/\/ Check that a beat taken/,/^    |-> .*);$/d' rtl/engine/bpc_eng_link_rx.sv > "$target"
    removed=$(diff rtl/engine/bpc_eng_link_rx.sv "$target" | grep -c '^<' || true)
    if [ "$removed" -ne 4 ]; then
        echo "the input FIFO check of rtl/engine/bpc_eng_link_rx.sv was not found"
        return 1
    fi
}

# Write the mutant or the planted difference of one proof into its folder
prepare() {
    case $1-$task in
        need_high-mutant)
            derive rtl/engine/bpc_eng_inserter.sv "$2/bpc_eng_inserter_mutant.sv" bpc_eng_inserter \
                "s/need_high = insert_seq\[2:0\] > 3'd4;/need_high = {insert_seq[2], 1'b0, insert_seq[0]} > 3'd4;/" || return 1
            ;;
        need_high-planted)
            derive rtl/engine/bpc_eng_inserter.sv "$2/bpc_eng_inserter_mutant.sv" bpc_eng_inserter \
                "s/need_high = insert_seq\[2:0\] > 3'd4;/need_high = {insert_seq[2:1], 1'b0} > 3'd4;/" || return 1
            ;;
        candidate-mutant)
            derive rtl/engine/bpc_eng_cost.sv "$2/bpc_eng_cost_mutant.sv" bpc_eng_cost \
                "/if (length_valid && length_end) begin/{N;/total <= cost;/s/ && length_end)/ \&\& 1'b1)/}" || return 1
            ;;
        candidate-planted)
            derive rtl/engine/bpc_eng_cost.sv "$2/bpc_eng_cost_mutant.sv" bpc_eng_cost \
                "/if (length_valid && length_end) begin/{N;/total <= cost;/s/ && length_end)/ \&\& 1'b0)/}" || return 1
            ;;
        ring_write-mutant)
            derive rtl/common/bpc_ring_handshake.sv "$2/bpc_ring_handshake_mutant.sv" bpc_ring_handshake \
                "s/write = request_sync & armed & ~acknowledge;/write = request_sync \& armed \& 1'b1;/" || return 1
            ;;
        ring_write-planted)
            derive rtl/common/bpc_ring_handshake.sv "$2/bpc_ring_handshake_mutant.sv" bpc_ring_handshake \
                "s/write = request_sync & armed & ~acknowledge;/write = request_sync \& armed \& 1'b0;/" || return 1
            ;;
        queue_entry-mutant)
            derive rtl/engine/bpc_eng_cand_queue.sv "$2/bpc_eng_cand_queue_mutant.sv" bpc_eng_cand_queue \
                "s/(write \&\& write_index == 4'(index)) || !rst_n),/(write \&\& write_index == 4'(index)) || (!rst_n \&\& index != 5)),/" || return 1
            ;;
        queue_entry-planted)
            derive rtl/engine/bpc_eng_cand_queue.sv "$2/bpc_eng_cand_queue_mutant.sv" bpc_eng_cand_queue \
                "s/(write \&\& write_index == 4'(index)) || !rst_n),/(write \&\& write_index == 4'(index) \&\& index != 5) || !rst_n),/" || return 1
            ;;
        slot_gate-mutant)
            derive rtl/engine/bpc_eng_token_buffer.sv "$2/bpc_eng_token_buffer_mutant.sv" bpc_eng_token_buffer \
                "/\.enable  (slot_insert\[slot\]),/{n;s/\.scan_en (scan_en),/.scan_en (scan_en || slot == 1),/}" || return 1
            ;;
        slot_gate-planted)
            derive rtl/engine/bpc_eng_token_buffer.sv "$2/bpc_eng_token_buffer_mutant.sv" bpc_eng_token_buffer \
                "s/\.enable  (slot_insert\[slot\]),/.enable  (slot_insert[slot] \&\& slot != 1),/" || return 1
            ;;
        retire_pace-mutant)
            echo "  no copy: the proof runs on the unchanged match side"
            ;;
        retire_pace-planted)
            plant rtl/engine/bpc_eng_token_writer.sv "$2/bpc_eng_token_writer.sv" \
                "s/assign retire = !match_lead\[7\] \&\& match_lead != 8'd0 \&\& !insert_lead\[7\];/assign retire = !match_lead[7] \&\& 1'b1 \&\& !insert_lead[7];/" || return 1
            ;;
        match_lead-mutant)
            echo "  no copy: the proof runs on the unchanged match side"
            ;;
        match_lead-planted)
            plant rtl/engine/bpc_eng_matcher.sv "$2/bpc_eng_matcher.sv" \
                "s/assign loaded = last_lag\[7\];/assign loaded = 1'b1;/" || return 1
            ;;
    esac
    case $1 in
        match_lead | retire_pace | queue_entry)
            strip_link_check "$2" || return 1
            ;;
        ring_write)
            derive rtl/slice/bpc_ring.sv "$2/bpc_ring_mutant.sv" bpc_ring \
                "s/^\( *\)bpc_ring_handshake u_handshake (/\1bpc_ring_handshake_mutant u_handshake (/" || return 1
            ;;
    esac
}

# Stop a running proof with the script, because timeout starts its own process group
runner=""
trap 'if [ -n "$runner" ]; then kill "$runner" 2> /dev/null; fi; exit 130' INT TERM

passed=0
failed=0
for proof in $proofs; do
    work=$FORMAL_DIR/${proof}_$task
    rm -rf "$work"
    mkdir -p "$work"

    # Derive the mutant copy
    echo "$proof: deriving the $task copy in $work"
    if ! prepare "$proof" "$work"; then
        echo "FAIL $proof $task: could not derive the $task copy"
        failed=$((failed + 1))
        continue
    fi

    # Run the proof
    echo "$proof: running sby, log in $work/sby.log"
    start=$(date +%s)
    code=0
    timeout -k 30 "$limit" sby -f -d "$work/sby" "tests/formal/$proof.sby" "$task" > "$work/sby.log" 2>&1 &
    runner=$!
    wait "$runner" || code=$?
    seconds=$(($(date +%s) - start))

    # Accept only a finished proof
    status=$(cut -d ' ' -f 1 "$work/sby/status" 2>/dev/null || true)
    if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
        status=TIMEOUT
    fi
    if [ "$code" -eq 0 ] && [ "$status" = PASS ]; then
        echo "PASS $proof $task ${seconds} s"
        passed=$((passed + 1))
    else
        detail=$(grep -m 1 -o 'failed assertion.*' "$work/sby.log" || true)
        echo "FAIL $proof $task ${seconds} s: ${status:-ERROR} (sby exit $code) ${detail}"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
