#!/bin/bash
# steps of the landing check; each must pass, and a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# sign-off verdicts: exit 0 covers PASS, OPEN and PARTIAL, so the last line is read as well
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^(SIGNOFF (PASS|OPEN|PARTIAL)( |$)|LOCK PASS$)'
}

mkdir -p build/ci

step lock verdict build/ci/lock.log signoff lock
# mutants and coverage need a passing bench: a mutant draw tells a caught
# mutant from a failing run only when every run passes without one
function_checks=lock,design,bench,coverage,mutants
step lttpr-function verdict build/ci/lttpr-function.log \
    signoff run signoff/lttpr.toml -j 8 --only $function_checks --out build/ci/lttpr-function
step lane-function verdict build/ci/lane-function.log \
    signoff run signoff/lane.toml -j 8 --only $function_checks --out build/ci/lane-function
step lane-place make lane-place
step lane-abstract make lane-abstract LANE_ABSTRACT_SOURCE=3_place
step lttpr-synth make lttpr-synth
step lttpr-floorplan make lttpr-floorplan
step lane-early verdict build/ci/lane-early.log \
    signoff run signoff/lane.toml -j 8 --early "$(make -s lane-placed-odb)" --out build/ci/lane-early
step lttpr-early verdict build/ci/lttpr-early.log \
    signoff run signoff/lttpr.toml -j 8 --early "$(make -s lttpr-early-input)" --out build/ci/lttpr-early
step floorplan-check make check-floorplan
step floorplan-check-fails-on-bad-input make check-floorplan-bad
step lane-scan make lane-scan
step scan-fails-on-bad-input make scan-bad
step fourstate make fourstate
step fourstate-fails-on-bad-input make fourstate-bad
step lane-area make lane-area
step bench-rate make bench-rate RATE_JOBS=8
step eco-src make eco-src

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
