#!/usr/bin/env bash
# Runs every check of continuous integration, goes on past a failure, and ends with the counts.
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step function make signoff-function
step faults make signoff-faults
step flow make layout
step early make signoff-early
step floorplan make check-floorplan
step vt-share make check-vt
step utilization make check-utilization
step routed make check-routed
step spares make check-spares
step equivalence make equiv
step four-state make four-state
step b0-rtl make check-rtl-b0
step b0-function make signoff-function-b0
step b0-faults make signoff-faults-b0

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
