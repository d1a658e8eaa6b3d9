#!/bin/sh
# ============================================================================
# run_models.sh : check the Murphi models of the retry protocol
# ============================================================================

# Each run is a model with some constants replaced. Runs under "pass" must end
# with no error, runs under "fail" break one rule on purpose and must be caught.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$work"

status=0

# ============================================================================
# One run
# ============================================================================

run() {
    expect=$1
    name=$2
    model=$3
    shift 3

    source="$work/$name.m"
    cp "$root/model/$model" "$source"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -Eq "^  $key *: *[0-9]+;" "$source"; then
            echo "FAIL  $name: no constant $key in $model"
            status=1
            return
        fi
        sed -i -E "s/^(  $key *): *[0-9]+;/\1: $value;/" "$source"
    done

    if ! rumur --quiet --deadlock-detection off --pack-state off --threads "$threads" \
            --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
        echo "FAIL  $name: rumur could not translate the model"
        status=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "FAIL  $name: the verifier did not compile"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$work/$name.log" | tail -1 | awk '{print $1}')

    if [ "$code" -eq 124 ]; then
        echo "FAIL  $name: over ${limit} s"
        status=1
    elif grep -q "No error found" "$work/$name.log" && [ "$code" -eq 0 ]; then
        if [ "$expect" = pass ]; then
            echo "PASS  $name: no error, $states states, ${seconds} s"
        else
            echo "FAIL  $name: broken rule not caught, $states states, ${seconds} s"
            status=1
        fi
    elif grep -Eq "error trace|liveness property .* violated" "$work/$name.log"; then
        if grep -q "error trace" "$work/$name.log"; then
            reason=$(grep -A2 "error trace for" "$work/$name.log" | sed -n 3p \
                | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
        else
            reason=$(grep -Eo 'liveness property .* violated' "$work/$name.log" | head -1)
        fi
        if [ "$expect" = fail ]; then
            echo "PASS  $name: caught ($reason), $states states, ${seconds} s"
        else
            echo "FAIL  $name: $reason, $states states, ${seconds} s (trace in $work/$name.log)"
            status=1
        fi
    else
        echo "FAIL  $name: verifier ended with code $code"
        status=1
    fi
}

# ============================================================================
# Protocol model
# ============================================================================

oneway="SOURCES=1"
twoway="SOURCES=2 FIFO_SIZE=1 WINDOW=1 SEQ_MOD=4 HALF=2 ID_MAX=3"

run pass protocol_faults     llr_protocol.m $oneway FAULTS=2
run pass protocol_link_reset llr_protocol.m $oneway FAULTS=0 LINK_RESETS=1
run pass protocol_sb_reset   llr_protocol.m $oneway FAULTS=0 SB_RESETS=1
run pass protocol_fab_reset  llr_protocol.m $oneway FAULTS=0 FAB_RESETS=1
run pass protocol_two_way    llr_protocol.m $twoway FAULTS=1

# fault and reset together, cut down to FIFO 1 and sequence mod 4
run pass protocol_fault_sb_reset llr_protocol.m $oneway FAULTS=1 SB_RESETS=1 \
    FIFO_SIZE=1 SEQ_MOD=4 HALF=2

# a fault with rst_lnk_n, one run for each end that is reset
link_cut="$oneway FAULTS=1 LINK_RESETS=1 FIFO_SIZE=1 SEQ_MOD=4 HALF=2"
run pass protocol_fault_link_reset_tx llr_protocol.m $link_cut RESET_SIDE=0
run pass protocol_fault_link_reset_rx llr_protocol.m $link_cut RESET_SIDE=1

# a fault with rst_fab_n, at either end with FIFO 1, at the receiver with FIFO 2
fab_cut="$oneway FAULTS=1 FAB_RESETS=1 SEQ_MOD=4 HALF=2"
run pass protocol_fault_fab_reset       llr_protocol.m $fab_cut FIFO_SIZE=1
run pass protocol_fault_fab_reset_fifo2 llr_protocol.m $fab_cut RESET_SIDE=1

# rst_lnk_n at one end and rst_sb_n at the other, cut down to window 1
mixed="$oneway FAULTS=0 LINK_RESETS=1 SB_RESETS=1 FIFO_SIZE=1 WINDOW=1 SEQ_MOD=4 HALF=2"
mixed_tx="$mixed RESET_SIDE=0 SB_RESET_SIDE=1"
mixed_rx="$mixed RESET_SIDE=1 SB_RESET_SIDE=0"
run pass protocol_link_sb_reset_tx llr_protocol.m $mixed_tx
run pass protocol_link_sb_reset_rx llr_protocol.m $mixed_rx

# rst_sb_n alone and then with rst_lnk_n at the same end, each reset costing a replay
one_end="$oneway FAULTS=0 LINK_RESETS=1 SB_RESETS=2 LINK_IN_SB=1 FIFO_SIZE=1 WINDOW=1 SEQ_MOD=4 HALF=2 RETRY_MARGIN=3"
one_end_tx="$one_end RESET_SIDE=0 SB_RESET_SIDE=0"
one_end_rx="$one_end RESET_SIDE=1 SB_RESET_SIDE=1"
run pass protocol_sb_link_reset_one_end_tx llr_protocol.m $one_end_tx
run pass protocol_sb_link_reset_one_end_rx llr_protocol.m $one_end_rx

# rst_lnk_n and rst_sb_n at one end in any order, cut down to window 1, and
# overlapping in either order
same_end="$oneway FAULTS=0 LINK_RESETS=1 SB_RESETS=1 FIFO_SIZE=1 WINDOW=1 SEQ_MOD=4 HALF=2"
same_end_tx="$same_end RESET_SIDE=0 SB_RESET_SIDE=0"
same_end_rx="$same_end RESET_SIDE=1 SB_RESET_SIDE=1"
overlap="$oneway FAULTS=0 LINK_RESETS=1 SB_RESETS=1 OVERLAP=1"
overlap_tx="$overlap RESET_SIDE=0 SB_RESET_SIDE=0"
overlap_rx="$overlap RESET_SIDE=1 SB_RESET_SIDE=1"
run pass protocol_link_sb_reset_same_end_tx llr_protocol.m $same_end_tx
run pass protocol_link_sb_reset_same_end_rx llr_protocol.m $same_end_rx
run pass protocol_link_sb_reset_overlap_tx  llr_protocol.m $overlap_tx
run pass protocol_link_sb_reset_overlap_rx  llr_protocol.m $overlap_rx

# rst_sb_n at both ends at once, alone and with rst_lnk_n at one end
both_ends="FAULTS=0 SB_RESETS=2 OVERLAP=1"
both_link_tx="$oneway $both_ends LINK_RESETS=1 RESET_SIDE=0"
both_link_rx="$oneway $both_ends LINK_RESETS=1 RESET_SIDE=1"
run pass protocol_sb_reset_both_ends          llr_protocol.m $oneway $both_ends
run pass protocol_sb_reset_both_ends_two_way  llr_protocol.m $twoway $both_ends ID_MAX=1
run pass protocol_link_sb_reset_both_ends_tx  llr_protocol.m $both_link_tx
run pass protocol_link_sb_reset_both_ends_rx  llr_protocol.m $both_link_rx

run fail protocol_stored_header llr_protocol.m $twoway FAULTS=1 STORED_HEADER=1
run fail protocol_no_margin     llr_protocol.m $oneway FAULTS=0 SB_RESETS=1 RETRY_MARGIN=0
run fail protocol_link_reset_seq_kept_tx llr_protocol.m $link_cut RESET_SIDE=0 LINK_RESET_SEQ_KEPT=1
run fail protocol_link_reset_seq_kept_rx llr_protocol.m $link_cut RESET_SIDE=1 LINK_RESET_SEQ_KEPT=1
run fail protocol_fab_reset_uncounted       llr_protocol.m $fab_cut FIFO_SIZE=1 FAB_CLEAR_UNCOUNTED=1
run fail protocol_fab_reset_refuses_fifo2   llr_protocol.m $fab_cut RESET_SIDE=1 FAB_RESET_REFUSES=1

# earlier rules, each with its counterexample
quiet="$oneway FAULTS=0"
run fail protocol_m1_init_processes llr_protocol.m $quiet LINK_RESETS=1 INIT_PROCESSES=1
run fail protocol_m2_sb_overtakes   llr_protocol.m $quiet SB_RESETS=1 SB_OVERTAKES=1
run fail protocol_m3_handshake      llr_protocol.m $quiet LINK_RESETS=1 HANDSHAKE_OLD=1
run fail protocol_m4_credit_base    llr_protocol.m $quiet SB_RESETS=1 CREDIT_BASE_OLD=1
run fail protocol_m6_credit_in_init llr_protocol.m $quiet LINK_RESETS=1 CREDIT_ANY_STATE=1
run fail protocol_m7_answer_lost    llr_protocol.m $quiet LINK_RESETS=1 ANSWER_LOST_OLD=1 SEQ_LOST_AT_UP=1
run fail protocol_m9_seq_lost_at_up_tx llr_protocol.m $mixed_tx SEQ_LOST_AT_UP=1
run fail protocol_m9_seq_lost_at_up_rx llr_protocol.m $mixed_rx SEQ_LOST_AT_UP=1
run fail protocol_m10_done_kept_tx     llr_protocol.m $mixed_tx DONE_KEPT=1
run fail protocol_m10_done_kept_rx     llr_protocol.m $mixed_rx DONE_KEPT=1
run fail protocol_m12_stale_taken      llr_protocol.m $quiet SB_RESETS=1 STALE_TAKEN=1
run fail protocol_m12_stale_taken_tx   llr_protocol.m $one_end_tx STALE_TAKEN=1
run fail protocol_m12_stale_taken_rx   llr_protocol.m $one_end_rx STALE_TAKEN=1
run fail protocol_m12_seq_lost_test    llr_protocol.m $one_end_tx STALE_TAKEN=1 SEQ_LOST_TEST=1
run fail protocol_m9_seq_lost_at_up_same_end_tx llr_protocol.m $same_end_tx SEQ_LOST_AT_UP=1
run fail protocol_m9_seq_lost_at_up_same_end_rx llr_protocol.m $same_end_rx SEQ_LOST_AT_UP=1
run fail protocol_m12_stale_taken_overlap_tx    llr_protocol.m $overlap_tx STALE_TAKEN=1
run fail protocol_m12_stale_taken_overlap_rx    llr_protocol.m $overlap_rx STALE_TAKEN=1
run fail protocol_m12_stale_taken_both_ends     llr_protocol.m $oneway $both_ends STALE_TAKEN=1
run fail protocol_m12_stale_taken_both_ends_two_way llr_protocol.m $twoway $both_ends ID_MAX=1 STALE_TAKEN=1
run fail protocol_m12_stale_taken_link_both_ends_tx llr_protocol.m $both_link_tx STALE_TAKEN=1
run fail protocol_m12_stale_taken_link_both_ends_rx llr_protocol.m $both_link_rx STALE_TAKEN=1

# ============================================================================
# Pipeline model
# ============================================================================

# The broken rules run without a timer expiry at a Nak's stage 1, so that
# only their own fault can end the run.
apart="TIMER_NEAR_NAK=0"

run pass pipeline              llr_pipeline.m
run pass pipeline_timer_apart  llr_pipeline.m $apart
run fail pipeline_no_hold      llr_pipeline.m $apart NO_HOLD=1
run fail pipeline_no_bank_wait llr_pipeline.m $apart NO_BANK_WAIT=1
run fail pipeline_m5_hold      llr_pipeline.m $apart HOLD_TO_VERDICT=1
run fail pipeline_m8_read_in_rewind llr_pipeline.m READ_IN_REWIND=1
run fail pipeline_m11_read_before_verdict llr_pipeline.m READ_BEFORE_VERDICT=1

exit $status
