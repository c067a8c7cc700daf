#!/usr/bin/env bash
# ============================================================================
# run_models.sh    Build and check the Murphi models
# ============================================================================

set -u

build=${1:-build/model}
threads=${2:-4}
limit=300
source_dir=$(cd "$(dirname "$0")" && pwd)
failures=0
passes=0
options=""

mkdir -p "$build"

# Usage: check NAME MODEL EXPECTED [SED_SCRIPT]
# EXPECTED is "pass" or the text of the error that the variant must hit.
check() {
    local name=$1 model=$2 expected=$3 edit=${4:-}
    local source="$build/$name.m"
    local log="$build/$name.log"

    sed -e "$edit" "$source_dir/$model" > "$source"
    if [ -n "$edit" ] && cmp -s "$source" "$source_dir/$model"; then
        echo "FAIL $name: the variant edit changed nothing"
        failures=$((failures + 1))
        return
    fi

    if ! rumur --threads "$threads" --pack-state off $options --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur did not build the model"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS
    timeout "$limit" "$build/$name" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

    if [ $status -eq 124 ]; then
        echo "FAIL $name: ran past $limit s"
        failures=$((failures + 1))
    elif [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "PASS $name: $states in $seconds s"
            passes=$((passes + 1))
        else
            echo "FAIL $name: $(grep -E -A2 'error trace for|property .* violated' "$log" | grep -v '^Startstate' | head -2 | tail -1 | sed 's/^[[:space:]]*//')"
            failures=$((failures + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -q 'error(s) found' "$log" && grep -qF "$expected" "$log"; then
            echo "PASS $name: counterexample found as expected ($expected) in $seconds s"
            passes=$((passes + 1))
        else
            echo "FAIL $name: expected the error \"$expected\""
            failures=$((failures + 1))
        fi
    fi
}

# Miss protocol
check miss_protocol vaf_miss_protocol.m pass
check miss_protocol_rewrite vaf_miss_protocol.m pass \
    's/^  REWRITE_ENABLED       : false;/  REWRITE_ENABLED       : true;/; s/^  ERROR_RESPONSES       : false;/  ERROR_RESPONSES       : true;/; /^liveness/,$d'
check miss_idle_counts_port vaf_miss_protocol.m pass \
    's/^  SLICE_IDLE_COUNTS_PORT : false;/  SLICE_IDLE_COUNTS_PORT : true;/; s/^  QUIET_CYCLES           : 1;/  QUIET_CYCLES           : 0;/; /^liveness/,$d'

# Three entries let a miss reach the compare while a refused merge allocates,
# which the available count of two entries prevents.
three_entries='s/^  ENTRIES   : 2; /  ENTRIES   : 3; /'
check miss_protocol_three_entries vaf_miss_protocol.m pass \
    "$three_entries; /^liveness/,\$d"

# Miss protocol, each design rule removed in turn
check miss_no_refusal_in_write vaf_miss_protocol.m \
    'a busy miss register is in exactly one place' \
    's/^  REFUSE_IN_WRITE_CYCLE : true;/  REFUSE_IN_WRITE_CYCLE : false;/'
check miss_forward_decision vaf_miss_protocol.m \
    'one live entry per block' \
    "$three_entries; s/^  FORWARD_WRITTEN_ENTRY : true;/  FORWARD_WRITTEN_ENTRY : false;/"
check miss_no_quiet_cycle vaf_miss_protocol.m \
    'invalidate with a miss' \
    's/^  QUIET_CYCLES           : 1;/  QUIET_CYCLES           : 0;/'
check miss_rewrite_early vaf_miss_protocol.m \
    'fill carries data of another read' \
    's/^  REWRITE_ENABLED       : false;/  REWRITE_ENABLED       : true;/; s/^  REWRITE_AFTER_RESULTS : true;/  REWRITE_AFTER_RESULTS : false;/; /^liveness/,$d'
check miss_pick_without_count vaf_miss_protocol.m \
    'no free fetch queue entry for a miss' \
    's/^  AVAILABLE_COUNT : true;/  AVAILABLE_COUNT : false;/'

# Slice pipeline. A run ends once its requests are done, so the end state
# stutters; progress is checked by the liveness property instead.
options="--deadlock-detection off"
check slice_pipeline vaf_slice_pipeline.m pass
check slice_pipeline_epoch vaf_slice_pipeline.m pass \
    's/^  RESETS            : 0;/  RESETS            : 2;/; s/^  REQUESTS  : 3; /  REQUESTS  : 2; /'

# One miss register, so an op can find a way free and no register; four
# lines, so a third line can take the register that the head waits for.
one_register='s/^  REGISTERS : 2; /  REGISTERS : 1; /'
retry="$one_register; s/^  LINES     : 3; /  LINES     : 4; /; s/^  DEFERRED  : true; /  DEFERRED  : false;/"
check slice_pipeline_retry vaf_slice_pipeline.m pass "$retry"
check slice_pipeline_retry_passes vaf_slice_pipeline.m pass "$one_register"
check slice_pipeline_retry_four vaf_slice_pipeline.m pass \
    "$retry; s/^  REQUESTS  : 3; /  REQUESTS  : 4; /; /^liveness/,\$d"

# Slice pipeline, each design rule removed in turn
check pipeline_stale_other_half vaf_slice_pipeline.m \
    "a valid way's tag names the line whose bytes it holds" \
    's/^  NEWEST_OTHER_HALF : true;/  NEWEST_OTHER_HALF : false;/'
check pipeline_epoch_compare_only vaf_slice_pipeline.m \
    'deferred result from before a clk_shd reset delivered' \
    's/^  RESETS            : 0;/  RESETS            : 2;/; s/^  REQUESTS  : 3; /  REQUESTS  : 2; /; s/^  DROP_ON_EPOCH_CHANGE : true;/  DROP_ON_EPOCH_CHANGE : false;/'

check pipeline_out_of_order vaf_slice_pipeline.m \
    'request completed out of its arrival order' \
    's/^          complete := in_order$/          complete := true/'
check pipeline_no_forward_hit vaf_slice_pipeline.m \
    'both ways hit one line' \
    's/^      forward_hit := slice.forward.valid;/      forward_hit := false;/'
check pipeline_lost_wakeup vaf_slice_pipeline.m \
    'liveness property "every request completes" violated' \
    's/^  DEFERRED  : true; /  DEFERRED  : false;/; s/^        state := (writing \& writer = match) ? READY : WAIT_MISS;/        state := WAIT_MISS;/'
check pipeline_no_place_check vaf_slice_pipeline.m \
    'binning result completed without a place' \
    's/^  PLACE_CHECK       : true;/  PLACE_CHECK       : false;/'
check pipeline_head_not_first vaf_slice_pipeline.m \
    'head passed over for a freed miss register' \
    "$retry; s/^  HEAD_FIRST        : true;/  HEAD_FIRST        : false;/"
check pipeline_retry_no_recheck vaf_slice_pipeline.m \
    'retry issued an entry that is not READY' \
    "$retry; s/^  RETRY_RECHECK     : true;/  RETRY_RECHECK     : false;/"
check pipeline_retry_no_squash vaf_slice_pipeline.m \
    'resolve for an entry that is not waiting for it' \
    "$retry; s/^    if failed \\& (replaying | retrying) then/    if failed \\& replaying then/"
check pipeline_retry_lost_wakeup vaf_slice_pipeline.m \
    'liveness property "every request completes" violated' \
    "$retry; s/^        state := writing ? READY : WAIT_FREE;/        state := (writing \\& resolve.in_order) ? READY : WAIT_FREE;/"

echo "model: $passes passed, $failures failed"
[ $failures -eq 0 ]
