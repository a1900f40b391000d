#!/usr/bin/env bash
# Step runner
# Runs each make step in order, keeps going after a failure, and prints one closing line named by RUN_LABEL.
# Each step runs with -k, so that one failed check does not leave the step's other checks unrun (a clean
# make signoff at commit 56faa6d stopped its top checks at flat timing and never ran the view or layout checks).
set -uo pipefail
label=${RUN_LABEL:-ci}
passed=0
failed=0
failures=()
for step in "$@"; do
    echo "== $label step: $step"
    start=$(date +%s)
    if make -k --no-print-directory "$step"; then
        passed=$((passed + 1))
        echo "== $label step passed: $step ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "== $label step FAILED: $step ($(( $(date +%s) - start )) s)"
    fi
done
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
