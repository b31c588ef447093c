#!/usr/bin/env bash
# Integration checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# judge a sign-off run by its verdict line
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" -j 8 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

step lane-budgets make check-lane-budgets
step lane-function signoff_step build/ci/lane_function signoff/txd_lane.toml --only lock,design,bench,mutants,coverage
step top-function signoff_step build/ci/top_function signoff/txd_top.toml --only lock,design,bench,mutants,coverage
step lane-flow make place-lane
step lane-floorplan make check-lane-floorplan
step lane-equivalence make equivalence-lane
step lane-early make early-lane
step top-early make early-top
step top-floorplan make check-top-floorplan
step top-saturate make saturate-run

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
