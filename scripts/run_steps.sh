#!/usr/bin/env bash
# Runs each named step of a check list, logs it under build/steps/, and ends with a count line.
# Usage: scripts/run_steps.sh NAME 'COMMAND' [NAME 'COMMAND' ...]
set -u
mkdir -p build/steps
passed=0
failed=0
missed=()
while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    log=build/steps/$name.log
    start=$(date +%s)
    if bash -o pipefail -c "$command" >"$log" 2>&1; then
        passed=$((passed + 1))
        verdict=pass
    else
        failed=$((failed + 1))
        verdict=FAIL
        missed+=("$name")
    fi
    echo "$verdict $name ($(( $(date +%s) - start )) s, log $log)"
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done
if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
