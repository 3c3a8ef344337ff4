#!/bin/bash
# Chip bench seed sweep

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${SEEDS_OUT:-build/seeds}
first=${SEED_FIRST:-2}
last=${SEED_LAST:-17}
jobs=${SEED_JOBS:-4}
limit=${SEED_TIMEOUT:-300}
period_ns=10
tests=${*:-workload latency ordering errors credits chain_end resets stale_init crossings registers bist test_mode}
bench=$out/hornpipe_tb/obj/hornpipe_tb

# Build the chip bench alone
rm -rf "$out/logs"
mkdir -p "$out/logs"
echo "seed sweep: building the chip bench in $out"
BENCH_OUT=$out tests/run_bench.sh none > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$bench" ]; then
    tail -n 5 "$out/build.log"
    echo "seed sweep FAILED: the bench did not build"
    exit 1
fi

# Run one test at one seed and leave its verdict beside the log
run_one() {
    local test=$1
    local seed=$2
    local log=$out/logs/$test.$seed.log
    local verdict
    timeout "$limit" "$bench" +test="$test" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
    local code=$?
    verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "FAIL exit $code" > "$out/logs/$test.$seed.verdict"
        echo "$test seed $seed FAILED (exit $code), see $log"
    else
        echo PASS > "$out/logs/$test.$seed.verdict"
    fi
}

# Run every test at every seed, a few at a time
echo "seed sweep: seeds $first to $last of $(echo $tests | wc -w) runs, $jobs at a time, $limit s time-out"
for test in $tests; do
    for seed in $(seq "$first" "$last"); do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$test" "$seed" &
    done
done
wait

# Count the verdicts, taking a missing one as a failure
failed=0
total=0
for test in $tests; do
    passed=0
    for seed in $(seq "$first" "$last"); do
        total=$((total + 1))
        if [ "$(cat "$out/logs/$test.$seed.verdict" 2>/dev/null)" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    printf '%-11s %d of %d seeds passed\n' "$test" "$passed" "$((last - first + 1))"
done
if [ $total -eq 0 ] || [ $failed -ne 0 ]; then
    echo "seed sweep FAILED: $failed of $total runs"
    exit 1
fi
echo "seed sweep passed: $total runs"

# Run each open bench case of signoff/pending (key bench_NAME) once. It must still fail, or its row must go.
open_cases=$(awk '!/^#/ && $1 ~ /^bench_/ {print substr($1, 7)}' signoff/pending 2>/dev/null)
for test in $open_cases; do
    run_one "$test" 1 > /dev/null
    if [ "$(cat "$out/logs/$test.1.verdict")" = PASS ]; then
        echo "seed sweep FAILED: $test passes but stands open in signoff/pending"
        exit 1
    fi
    grep '^ERROR' "$out/logs/$test.1.log" | head -n 3
    echo "$test: fails, open in signoff/pending"
done
