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

# REVISION=b0 signs off the B0 layout under its own configuration, with the same own checks on it
revision=${REVISION:-a0}
case $revision in
    a0) config=scrub_engine; layout=build/flow; out=build ;;
    b0) config=scrub_engine_b0; layout=build/b0; out=build/b0/checks ;;
    *) echo "signoff: unknown revision $revision"; exit 2 ;;
esac
checks=(CHECK_LAYOUT=$layout CHECK_OUT=$out)

signoff_command() {
    # SIGNOFF_ARGS may add --record, to renew runs/signoff.csv from this run
    signoff run signoff/$config.toml -j "${SIGNOFF_JOBS:-4}" ${SIGNOFF_ARGS:-} --out build/signoff/$config \
        | tee build/signoff_run_$revision.log
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -1 build/signoff_run_$revision.log | grep -q "^SIGNOFF PASS"
}

mkdir -p build "$out"
step signoff signoff_command
step scan-shift make scan-shift "${checks[@]}"
step four-state-final make four-state-final "${checks[@]}"
step skew make check-skew "${checks[@]}"
step clock-slew make check-clock-slew "${checks[@]}"
step spares make check-spares "${checks[@]}"
step vt-share make check-vt VT_DB=$layout/final.odb
step idle-power make idle-power "${checks[@]}" DESIGN_JSON=$([ "$revision" = a0 ] && echo design.json || echo design_b0.json)
if [ "$revision" = a0 ]; then
    step four-state make four-state
    step utilization make check-utilization
    step floorplan make check-floorplan
    step routed make check-routed
    step equivalence make equiv
else
    step four-state make four-state RTL_DIR=build/b0/rtl DEFINES=SCRUB_B0 OUT=build/b0/checks/four_state
    step rtl-copy make check-rtl-b0
    step equivalence make equiv-b0
    step base-layers make compare-base-layers
fi

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
