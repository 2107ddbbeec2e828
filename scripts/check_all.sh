#!/bin/bash
# Project checks: lock, function, coverage and mutants, the model's self tests, the four-state reset check, the unit
# testbenches, the flow through placement, the size check, equivalence, early sign-off, the floorplan check and the
# scan shift check.
# Each step runs even if an earlier one failed, unless it needs that one's output. MUTANT_JOBS sets the
# simulator jobs of the mutant check.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
declare -A result
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        result[$name]=pass
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        result[$name]=fail
        failed=$((failed + 1))
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

step lock signoff lock
step codec python3 -m model.dsc_codec --selftest
step model python3 -m model.selftest --quick
step reset make reset-check
step units make unit-tests
step function signoff run signoff/apure_dsc.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
    -j "${MUTANT_JOBS:-12}"
step flow make ci-flow
if [ "${result[flow]}" = pass ]; then
    step size signoff run signoff/apure_dsc.toml --only size --out build/ci/size
    step equivalence make equivalence
    step early signoff run signoff/apure_dsc.toml --early build/apure_dsc/3_4_place.def --out build/ci/early
    step floorplan make check-floorplan
    step scan make scan-check
fi

echo "checks: $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
