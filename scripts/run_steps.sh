#!/usr/bin/env bash
# Runs each named step of a check list, logs it under build/steps/, and ends with a count line.
# Usage: scripts/run_steps.sh NAME 'COMMAND' [NAME 'COMMAND' ...]
#        scripts/run_steps.sh --parallel NAME[:NEEDS][|AFTER] 'COMMAND' [...]
# Without --parallel the steps run one after another. With it, a step starts as
# soon as the earlier steps named in NEEDS and AFTER (comma-separated) have
# ended. A step whose NEEDS include a failed step is not run and fails.
set -u
mkdir -p build/steps
passed=0
failed=0
missed=()

# Verdict of an ended step
report() {
    local name=$1 status=$2 start=$3
    local log=build/steps/$name.log verdict
    if [ "$status" -eq 0 ]; then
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
}

if [ "${1:-}" != --parallel ]; then
    while [ $# -ge 2 ]; do
        name=$1
        command=$2
        shift 2
        start=$(date +%s)
        bash -o pipefail -c "$command" >"build/steps/$name.log" 2>&1
        report "$name" $? "$start"
    done
else
    shift
    names=()
    commands=()
    needs=()
    afters=()
    states=()
    starts=()
    declare -A index=()
    declare -A step_of_pid=()

    # Step list
    while [ $# -ge 2 ]; do
        spec=$1
        name=${spec%%[:|]*}
        rest=${spec#"$name"}
        need=""
        after=""
        if [[ $rest == :* ]]; then
            need=${rest#:}
            need=${need%%|*}
        fi
        if [[ $rest == *'|'* ]]; then
            after=${rest#*|}
        fi
        if [ -z "$name" ] || [ -n "${index[$name]+set}" ]; then
            echo "run_steps.sh: step name '$name' is empty or given twice" >&2
            exit 2
        fi
        for prerequisite in ${need//,/ } ${after//,/ }; do
            if [ -z "${index[$prerequisite]+set}" ]; then
                echo "run_steps.sh: step $name waits for '$prerequisite', which is not an earlier step" >&2
                exit 2
            fi
        done
        index[$name]=${#names[@]}
        names+=("$name")
        commands+=("$2")
        needs+=("${need//,/ }")
        afters+=("${after//,/ }")
        states+=(waiting)
        starts+=(0)
        shift 2
    done

    # Every prerequisite comes earlier in the list, so one pass in list order
    # starts whatever is ready, including steps freed by a prerequisite failing
    # in the same pass, and some step is always running while any waits.
    remaining=${#names[@]}
    while [ "$remaining" -gt 0 ]; do
        for step in "${!names[@]}"; do
            [ "${states[$step]}" = waiting ] || continue
            ready=1
            for prerequisite in ${needs[$step]} ${afters[$step]}; do
                case ${states[${index[$prerequisite]}]} in
                    waiting | running) ready=0 ;;
                esac
            done
            [ "$ready" -eq 1 ] || continue
            name=${names[$step]}
            starts[$step]=$(date +%s)
            blocker=""
            for prerequisite in ${needs[$step]}; do
                if [ "${states[${index[$prerequisite]}]}" = FAIL ]; then
                    blocker=$prerequisite
                    break
                fi
            done
            if [ -n "$blocker" ]; then
                echo "prerequisite $blocker failed" >"build/steps/$name.log"
                states[$step]=FAIL
                remaining=$((remaining - 1))
                report "$name" 1 "${starts[$step]}"
                continue
            fi
            bash -o pipefail -c "${commands[$step]}" >"build/steps/$name.log" 2>&1 &
            step_of_pid[$!]=$step
            states[$step]=running
        done

        [ "$remaining" -gt 0 ] || break
        wait -n -p ended
        status=$?
        step=${step_of_pid[$ended]}
        if [ "$status" -eq 0 ]; then
            states[$step]=pass
        else
            states[$step]=FAIL
        fi
        remaining=$((remaining - 1))
        report "${names[$step]}" "$status" "${starts[$step]}"
    done
fi

if [ ${#missed[@]} -gt 0 ]; then
    echo "failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
