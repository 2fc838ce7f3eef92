#!/usr/bin/env bash
# Runs each step (CI's or sign-off's), keeps going after a failure, and prints
# one summary line. Each step's log goes to STEP_LOGS (build/ci by default).
set -uo pipefail

passed=0
failed=0
failures=()
logs=${STEP_LOGS:-build/ci}
name=${STEP_NAME:-ci}
mkdir -p "$logs"
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"$logs/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        failures+=("$step")
        verdict=FAIL
    fi
    echo "step $step: $verdict ($(( $(date +%s) - start )) s)"
    if [ "$verdict" = FAIL ]; then
        tail -n 40 "$logs/$step.log"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
