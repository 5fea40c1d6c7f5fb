#!/usr/bin/env bash
# Whole sign-off of the routed design, then the project's own checks of it. Goes on past a failure
# and ends with the counts. Only SIGNOFF PASS counts as a pass of the sign-off command.
cd "$(dirname "$0")/.."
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

signoff_command() {
    # SIGNOFF_ARGS may add --record, to renew runs/signoff.csv from this run
    signoff run signoff/scrub_engine.toml -j "${SIGNOFF_JOBS:-4}" ${SIGNOFF_ARGS:-} --out build/signoff/scrub_engine \
        | tee build/signoff_run.log
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -1 build/signoff_run.log | grep -q "^SIGNOFF PASS"
}

mkdir -p build
step signoff signoff_command
step scan-shift make scan-shift
step four-state make four-state
step four-state-final make four-state-final
step skew make check-skew
step clock-slew make check-clock-slew
step spares make check-spares
step utilization make check-utilization
step vt-share make check-vt VT_DB=build/flow/final.odb
step idle-power make idle-power
step floorplan make check-floorplan
step routed make check-routed
step equivalence make equiv

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
