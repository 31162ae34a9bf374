#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  build and check the flow-state Murphi models
# ----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null; then
    apt-get update -qq
    apt-get install -y -qq rumur >/dev/null
fi
mkdir -p "$build"

passed=0
failed=0

# ============================================================================
# One check
# ============================================================================

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the property that must fail.
check() {
    local name=$1 model=$2 expect=$3
    shift 3
    local source=$build/$name.m
    local log=$build/$name.log

    cp "$here/$model" "$source"
    local setting
    for setting in "$@"; do
        sed -i "s/^\(\s*${setting%%=*}\s*:\s*\)[^;]*;/\1${setting#*=};/" "$source"
        grep -q "^\s*${setting%%=*}\s*:\s*${setting#*=};" "$source" || {
            echo "$name: no constant ${setting%%=*} in $model"
            failed=$((failed + 1))
            return
        }
    done

    # A failing check runs on one thread, so that its trace is the same each run
    local count=$threads
    [ "$expect" = pass ] || count=1
    rumur --quiet --threads "$count" --output "$build/$name.c" "$source"
    gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

    local start=$SECONDS status=0
    timeout "$limit" "$build/$name" >"$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | cut -d' ' -f1 || true)

    local verdict
    if [ "$status" -eq 124 ]; then
        verdict="FAIL  over ${limit} s"
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            verdict="ok    no error"
        else
            verdict="FAIL  $(grep -m1 -A1 'error trace for' "$log" | tail -1 | sed 's/^\s*//')"
        fi
    elif [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
        verdict="ok    found \"$expect\""
    else
        verdict="FAIL  expected \"$expect\""
    fi

    printf '%-24s %-4s %6s s %10s states  %s\n' "$name" "${verdict%% *}" "$seconds" "${states:--}" "${verdict#*  }"
    case $verdict in
        ok*) passed=$((passed + 1)) ;;
        *)   failed=$((failed + 1)) ;;
    esac
}

# ============================================================================
# Flow messages
# ============================================================================

check flow_messages        flow_messages.m  pass
check flow_span            flow_messages.m  "accepted value not newer than an earlier one" SPAN_LIMIT=false
check flow_reopen_replay   flow_messages.m  "replayed value accepted"                      EPOCH_ON_OPEN=false
check flow_window_wrap     flow_messages.m  pass TICK_WRAP=true
check flow_window_unpinned flow_messages.m  "rate decision differs from exact windows"      TICK_WRAP=true \
    PIN_WINDOW=false
check flow_idle_unpinned   flow_messages.m  "idle decision differs from exact idle time"    TICK_WRAP=true \
    PIN_SEEN=false
check flow_visit_late      flow_messages.m  "rate decision differs from exact windows"      TICK_WRAP=true \
    VISIT_TICKS=4
check flow_reset_hold      flow_messages.m  "core performed an access that was not raised"   RESET_HOLD=true

# ============================================================================
# State pipeline
# ============================================================================

check state_pipeline       state_pipeline.m pass
check pipeline_renewal     state_pipeline.m pass CHECK_RENEWAL=true APB_TRAFFIC=false AGE_TIMEOUT=2
check pipeline_timeout_one state_pipeline.m "aging closes a connection renewed one or two slots earlier" \
    CHECK_RENEWAL=true APB_TRAFFIC=false AGE_TIMEOUT=1
check pipeline_one_deep    state_pipeline.m "operation sees the result of every earlier slot" BYPASS_VARIANT=1
check pipeline_oldest      state_pipeline.m "operation sees the result of every earlier slot" BYPASS_VARIANT=2

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
