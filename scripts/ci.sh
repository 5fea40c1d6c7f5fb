#!/usr/bin/env bash
# Runs every check of continuous integration, goes on past a failure, and ends with the counts.
# The layout, the A0 function checks and the B0 function checks run side by side, each in its own
# order, so that the planted faults of both revisions fit beside the flow.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.result

FAULT_THREADS=4

step() {
    local chain=$1
    local name=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name: pass ($((SECONDS - start)) s)"
        echo "$name pass" >> "build/ci/$chain.result"
    else
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        echo "$name FAIL" >> "build/ci/$chain.result"
    fi
}

# Chains
layout_chain() {
    step layout flow make layout
    step layout early make signoff-early
    step layout floorplan make check-floorplan
    step layout vt-share make check-vt
    step layout utilization make check-utilization
    step layout routed make check-routed
    step layout spares make check-spares
    step layout equivalence make equiv
    step layout four-state make four-state
}

a0_chain() {
    step a0 function make signoff-function
    step a0 faults make signoff-faults THREADS=$FAULT_THREADS
}

b0_chain() {
    step b0 b0-rtl make check-rtl-b0
    step b0 b0-function make signoff-function-b0
    step b0 b0-faults make signoff-faults-b0 THREADS=$FAULT_THREADS
}

start=$SECONDS
layout_chain > build/ci/layout.log 2>&1 &
layout_pid=$!
a0_chain > build/ci/a0.log 2>&1 &
a0_pid=$!
b0_chain > build/ci/b0.log 2>&1 &
b0_pid=$!
wait $layout_pid $a0_pid $b0_pid

# Report
passed=0
failed=0
failures=()
for chain in a0 layout b0; do
    cat "build/ci/$chain.log"
    if [ ! -s "build/ci/$chain.result" ]; then
        failed=$((failed + 1))
        failures+=("$chain (no result)")
        continue
    fi
    while read -r name verdict; do
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done < "build/ci/$chain.result"
done

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
