#!/bin/bash
# usage: bench_runs.sh BENCH LOGDIR JOBS TIMEOUT pass|miss < specs
#   pass: each line "TEST FIRST LAST"; every seed must end in BENCH PASS
#   miss: each line "TEST SEED PATTERN"; the run must fail with a line that matches
set -u
bench=$1
logs=$2
jobs=$3
limit=$4
mode=$5
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$logs"

run() {
    local test=$1 seed=$2
    (cd "$root" && timeout "$limit" "$bench" +verilator+seed+1 +test="$test" +seed="$seed" +period_ns=0.941) \
        > "$logs/$test.seed$seed.log" 2>&1
    echo $? > "$logs/$test.seed$seed.code"
}
export -f run
export bench logs limit root

# a run that crashes, times out or stops at its watchdog fails in either mode
verdict() {
    local test=$1 seed=$2 log=$logs/$1.seed$2.log
    local code
    code=$(cat "$logs/$test.seed$seed.code" 2>/dev/null || echo missing)
    if [ "$code" != 0 ]; then
        echo "exit $code"
    elif grep -q "watchdog" "$log"; then
        echo "watchdog"
    elif grep -q "^BENCH PASS" "$log"; then
        echo "pass"
    elif grep -q "^BENCH FAIL" "$log"; then
        echo "fail"
    else
        echo "no verdict"
    fi
}

status=0
if [ "$mode" = pass ]; then
    specs=$(cat)
    [ -n "$specs" ] || { echo "no runs listed"; exit 1; }
    while read -r test first last; do
        seq "$first" "$last" | sed "s/^/$test /"
    done <<< "$specs" | xargs -P "$jobs" -L 1 bash -c 'run "$0" "$1"'
    while read -r test first last; do
        passed=0
        failed=0
        for seed in $(seq "$first" "$last"); do
            result=$(verdict "$test" "$seed")
            if [ "$result" = pass ]; then
                passed=$((passed + 1))
            else
                failed=$((failed + 1))
                echo "$test +seed=$seed: $result"
                grep -m1 "^ERROR" "$logs/$test.seed$seed.log"
            fi
        done
        echo "$test seeds $first to $last: $passed passed, $failed failed"
        [ "$failed" -eq 0 ] || status=1
    done <<< "$specs"
elif [ "$mode" = miss ]; then
    specs=$(cat)
    [ -n "$specs" ] || { echo "no runs listed"; exit 1; }
    while read -r test seed pattern; do
        run "$test" "$seed"
        result=$(verdict "$test" "$seed")
        if [ "$result" != fail ]; then
            echo "$test +seed=$seed: $result"
            status=1
        elif ! grep -Eq "$pattern" "$logs/$test.seed$seed.log"; then
            echo "$test +seed=$seed: fails for another reason"
            grep -m3 "^ERROR" "$logs/$test.seed$seed.log"
            status=1
        else
            echo "$test +seed=$seed: fails as known"
            grep -E -m1 "$pattern" "$logs/$test.seed$seed.log"
        fi
    done <<< "$specs"
else
    echo "mode must be pass or miss"
    exit 1
fi
exit $status
