#!/bin/bash
# Project checks: lock, function, coverage and mutants, the model's self tests, the four-state reset check, the unit
# testbenches, the flow through placement, the size check, equivalence, early sign-off, the floorplan check and the
# scan shift check.
# The function checks and the layout checks share no inputs, so they run side by side in two lanes, each into a
# log of its own that is printed when both are done. Within a lane each step runs even if an earlier one failed,
# unless it needs that one's output. MUTANT_JOBS sets the simulator jobs of the mutant check.
set -u
cd "$(dirname "$0")/.."

logs=build/ci/logs
rm -rf $logs
mkdir -p $logs
results=$logs/results.txt
touch $results

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "pass $name" >> $results
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        echo "fail $name" >> $results
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}
passed() { grep -qx "pass $1" $results; }

# Function lane
function_lane() {
    step codec python3 -m model.dsc_codec --selftest
    step model python3 -m model.selftest --quick
    step reset make reset-check
    step units make unit-tests
    step function signoff run signoff/apure_dsc.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
        -j "${MUTANT_JOBS:-8}"
}

# Layout lane
layout_lane() {
    step flow make ci-flow
    if passed flow; then
        step size signoff run signoff/apure_dsc.toml --only size --out build/ci/size
        step equivalence make equivalence
        step early signoff run signoff/apure_dsc.toml --early build/apure_dsc/3_4_place.def --out build/ci/early
        step floorplan make check-floorplan
        step scan make scan-check
    fi
}

step lock signoff lock
function_lane > $logs/function.log 2>&1 &
function_pid=$!
layout_lane > $logs/layout.log 2>&1 &
layout_pid=$!
wait $function_pid $layout_pid
cat $logs/function.log $logs/layout.log

passed_count=$(grep -c '^pass ' $results)
failed_count=$(grep -c '^fail ' $results)
echo "checks: $SECONDS s"
echo "$passed_count passed, $failed_count failed"
[ "$failed_count" -eq 0 ] && [ "$passed_count" -eq 12 ]
