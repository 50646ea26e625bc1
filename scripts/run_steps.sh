#!/usr/bin/env bash
# =============================================================================
# run_steps.sh
# Runs named make targets and totals the results
# =============================================================================
# Every step runs even after a failure, so one report shows every miss. A step
# passes only on exit status 0. STEP_MAKE_FLAGS adds options to each make
# call, such as -o for a file that make must take as given.

set -u

log_dir="${STEP_LOG_DIR:-build/steps}"
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=""

for step in "$@"; do
    started=$(date +%s)
    echo "---- step $step"
    if make --no-print-directory ${STEP_MAKE_FLAGS:-} "$step" > "$log_dir/$step.log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failed_steps="$failed_steps $step"
        tail -40 "$log_dir/$step.log"
    fi
    echo "---- step $step $status in $(( $(date +%s) - started )) s"
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
