#!/bin/bash
# Full sign-off from the committed sources: the layout to GDS, then the project's own checks and the sign-off
# command on the routed block. Each step runs even if an earlier one failed, unless it needs the layout.
# SIGNOFF_JOBS sets the jobs of the sign-off command. With the default of 8, a whole run of the flat block took
# under two hours, and its largest process held 24.6 GB; run no other whole run beside it on a 48 GB machine.
set -u
cd "$(dirname "$0")/.."

build=build/apure_dsc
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

step reset make reset-check
step layout make gds
if [ "${result[layout]}" = pass ]; then
    step floorplan make check-floorplan
    step clocks make clocks CLOCK_STAGE=6_final
    step scan make scan-check SCAN_NETLIST=$build/6_final.v SCAN_CHECK_DIR=$build/scan_final
    step equivalence make equivalence EQ_NETLIST=$build/6_final.v
    step signoff signoff run signoff/apure_dsc.toml -j "${SIGNOFF_JOBS:-8}"
fi

echo "sign-off steps: $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
