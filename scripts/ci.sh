#!/usr/bin/env bash
# Runs every landing check in turn and prints one line of totals.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(reference-model-test function-tile function-cluster tile-global-place early-tile early-cluster floorplan-check floorplan-check-rejects
    flat-timing-gate-rejects eco-closure-rejects)
passed=0
failed=0
for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -25 "build/ci/$step.log"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
