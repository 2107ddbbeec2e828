#!/bin/bash
# Full sign-off from the committed sources: the base and the shortened revision to GDS, the project's own checks on
# each, and the sign-off command on each, the shortened revision first. Each step runs even if an earlier one
# failed, unless it needs a layout that failed.
# SIGNOFF_JOBS sets the jobs of the sign-off command, and SIGNOFF_ARGS adds options such as --release. With 8
# jobs a whole run of one revision took under two hours and its largest process held up to 30 GB, so the runs
# go one after the other, with nothing else on a 48 GB machine.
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

# Own checks on one layout: NAME, BUILD, then the make options that select it
own_checks() {
    local name=$1 build=$2
    shift 2
    step floorplan_$name make check-floorplan "$@"
    step clocks_$name make clocks CLOCK_STAGE=6_final "$@"
    step scan_$name make scan-check SCAN_NETLIST=$build/6_final.v SCAN_CHECK_DIR=$build/scan_final "$@"
    step equivalence_$name make equivalence EQ_NETLIST=$build/6_final.v "$@"
    step pin_order_$name pin_order "$@"
}

# The pin order written from the routed DEF must equal the committed one
pin_order() {
    make pin-order "$@" && [ -z "$(git status --porcelain -- doc/pins)" ]
}

step reset make reset-check
step layout_base make gds REVISION=base
step layout_short make gds REVISION=short
if [ "${result[layout_base]}" = pass ]; then
    own_checks base build/apure_dsc REVISION=base
fi
if [ "${result[layout_short]}" = pass ]; then
    own_checks short build/apure_dsc_short REVISION=short
    step pins_short make pin-check REVISION=short
    step signoff_short signoff run signoff/apure_dsc_short.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-}
fi
if [ "${result[layout_base]}" = pass ]; then
    step signoff_base signoff run signoff/apure_dsc.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-}
fi

echo "sign-off steps: $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
