#!/usr/bin/env bash
# Runs each step (CI's or sign-off's), keeps going after a failure, and prints
# one summary line. Each step's log goes to STEP_LOGS (build/ci by default).
#
# With STEP_PARALLEL=1 every step starts as soon as the steps named after its
# colon have ended (lint:build,model starts after build and model), so steps
# that share nothing run side by side. Without it the steps run in the order
# given and the colon lists are ignored. A step whose prerequisite failed
# still runs, and make then repeats or fails that work in its own log.
# STEP_NICE names steps that run at a lower priority, to leave the cores to a
# longer chain of steps beside them.
set -uo pipefail

logs=${STEP_LOGS:-build/ci}
name=${STEP_NAME:-ci}
parallel=${STEP_PARALLEL:-0}
nice_steps=" ${STEP_NICE:-} "
mkdir -p "$logs"

steps=()
declare -A after
for spec in "$@"; do
    step=${spec%%:*}
    steps+=("$step")
    after[$step]=""
    if [ "$spec" != "$step" ]; then
        after[$step]=${spec#*:}
    fi
done

for step in "${steps[@]}"; do
    for prerequisite in ${after[$step]//,/ }; do
        if [ -z "${after[$prerequisite]+set}" ]; then
            echo "step $step waits for $prerequisite, which is not a step"
            exit 2
        fi
    done
done

origin=$(date +%s)

# one step: its verdict and times go to STEP.result
run_step() {
    local step=$1
    local start verdict priority=()
    if [[ "$nice_steps" == *" $step "* ]]; then
        priority=(nice -n 10)
    fi
    start=$(date +%s)
    if "${priority[@]}" make --no-print-directory "$step" >"$logs/$step.log" 2>&1; then
        verdict=pass
    else
        verdict=FAIL
    fi
    echo "$verdict $((start - origin)) $(( $(date +%s) - start ))" >"$logs/$step.result"
}

passed=0
failed=0
failures=()
report() {
    local step=$1
    local verdict offset seconds
    read -r verdict offset seconds <"$logs/$step.result"
    if [ "$parallel" = 1 ]; then
        echo "step $step: $verdict ($seconds s, started at $offset s)"
    else
        echo "step $step: $verdict ($seconds s)"
    fi
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$step")
        tail -n 40 "$logs/$step.log"
    fi
}

rm -f "$logs"/*.result
if [ "$parallel" = 1 ]; then
    declare -A state
    declare -A process
    for step in "${steps[@]}"; do
        state[$step]=waiting
    done
    remaining=${#steps[@]}
    while [ "$remaining" -gt 0 ]; do
        # start every step whose prerequisites have ended
        for step in "${steps[@]}"; do
            [ "${state[$step]}" = waiting ] || continue
            ready=1
            for prerequisite in ${after[$step]//,/ }; do
                if [ "${state[$prerequisite]}" != ended ]; then
                    ready=0
                fi
            done
            if [ "$ready" = 1 ]; then
                run_step "$step" &
                process[$step]=$!
                state[$step]=running
            fi
        done

        running=0
        for step in "${steps[@]}"; do
            if [ "${state[$step]}" = running ]; then
                running=$((running + 1))
            fi
        done
        if [ "$running" -eq 0 ]; then
            echo "steps wait in a cycle: ${after[*]}"
            exit 2
        fi

        wait -n
        for step in "${steps[@]}"; do
            if [ "${state[$step]}" = running ] && ! kill -0 "${process[$step]}" 2>/dev/null; then
                wait "${process[$step]}"
                state[$step]=ended
                remaining=$((remaining - 1))
                if [ ! -e "$logs/$step.result" ]; then
                    echo "FAIL $(( $(date +%s) - origin )) 0" >"$logs/$step.result"
                fi
                report "$step"
            fi
        done
    done
else
    for step in "${steps[@]}"; do
        run_step "$step"
        report "$step"
    done
fi

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$name: $passed passed, $failed failed ($(( $(date +%s) - origin )) s)"
[ "$failed" -eq 0 ]
