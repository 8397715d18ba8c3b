#!/bin/bash
# ============================================================================
# run_steps.sh : sign-off steps to the end, with a summary
# ============================================================================
#
# usage: run_steps.sh SUMMARY TABLE...
#        run_steps.sh --list TABLE...
#
# Each TABLE names an environment variable with one step a line:
#   STEP  NEEDS  AFTER  COMMAND...
# NEEDS must have passed and AFTER must have run, whatever their verdict.
# Both are comma-separated step names, or "-" for none. STEP_JOBS=N runs
# up to N steps at once, each with its own log.

set -u

summary=${1:?usage: run_steps.sh SUMMARY TABLE... or run_steps.sh --list TABLE...}
shift
if [[ $# -eq 0 ]]; then
    echo "run_steps.sh: no step table given" >&2
    exit 2
fi

# --list checks the tables and prints the steps without running any
listing=0
if [[ $summary == --list ]]; then
    listing=1
    summary=/dev/null
else
    mkdir -p "$(dirname "$summary")"
    rm -f "$summary"
fi

jobs=${STEP_JOBS:-1}
if [[ $listing -eq 0 && ! $jobs =~ ^[1-9][0-9]*$ ]]; then
    echo "run_steps.sh: STEP_JOBS is '$jobs', not a count of steps" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Step tables
# ----------------------------------------------------------------------------
names=()
declare -A index needs after command verdict note seconds
problems=()

for table in "$@"; do
    if [[ -z ${!table+set} ]]; then
        problems+=("no table $table in the environment")
        continue
    fi
    while read -r name need later text; do
        [[ -z $name ]] && continue
        if [[ -n ${index[$name]+set} ]]; then
            problems+=("$name is listed twice")
            continue
        fi
        if [[ -z $text ]]; then
            problems+=("$name has no command")
        fi
        for dependency in ${need//,/ } ${later//,/ }; do
            if [[ $dependency != - && -z ${index[$dependency]+set} ]]; then
                problems+=("$name depends on $dependency, which no earlier line runs")
            fi
        done
        index[$name]=${#names[@]}
        names+=("$name")
        needs[$name]=${need//,/ }
        after[$name]=${later//,/ }
        command[$name]=$text
        verdict[$name]=pending
        note[$name]=""
        seconds[$name]=""
    done <<< "${!table}"
done

if [[ ${#names[@]} -eq 0 ]]; then
    problems+=("the tables hold no step")
fi
if [[ ${#problems[@]} -gt 0 ]]; then
    {
        echo "Sign-off steps not started, the step table is wrong:"
        printf '  %s\n' "${problems[@]}"
    } | tee "$summary" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
if [[ $listing -eq 1 ]]; then
    printf '%-4s %-28s %-24s %-40s %s\n' "#" step needs after command
    for position in "${!names[@]}"; do
        name=${names[$position]}
        needed=${needs[$name]// /,}
        later=${after[$name]// /,}
        printf '%-4s %-28s %-24s %-40s %s\n' "$((position + 1))" "$name" "$needed" "$later" "${command[$name]}"
    done
    echo
    echo "${#names[@]} steps"
    exit 0
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
write_summary() {
    local name passed=0 failed=0 skipped=0 pending=0
    {
        echo "Sign-off steps"
        echo
        printf '%-26s %-8s %8s  %s\n' step result seconds note
        for name in "${names[@]}"; do
            printf '%-26s %-8s %8s%s\n' "$name" "${verdict[$name]}" "${seconds[$name]:--}" "${note[$name]:+  ${note[$name]}}"
            case ${verdict[$name]} in
                PASS)      passed=$((passed + 1)) ;;
                FAIL)      failed=$((failed + 1)) ;;
                "NOT RUN") skipped=$((skipped + 1)) ;;
                *)         pending=$((pending + 1)) ;;
            esac
        done
        echo
        echo "$passed passed, $failed failed, $skipped not run, $pending pending"
    } > "$summary"
}

# ----------------------------------------------------------------------------
# Steps one at a time
# ----------------------------------------------------------------------------
# A step that Ctrl-C stops fails, and the rest are not run. Without the trap
# the driver would stop with it and leave no summary.
interrupted=0
trap 'interrupted=1' INT TERM

write_summary
[[ $jobs -eq 1 ]] && for name in "${names[@]}"; do
    reason=""
    if [[ $interrupted -eq 1 ]]; then
        reason="the run was interrupted"
    fi
    for dependency in ${needs[$name]}; do
        if [[ -z $reason && $dependency != - && ${verdict[$dependency]} != PASS ]]; then
            reason="needs $dependency, which did not pass"
        fi
    done
    for dependency in ${after[$name]}; do
        if [[ -z $reason && $dependency != - && ${verdict[$dependency]} == "NOT RUN" ]]; then
            reason="reads the results of $dependency, which did not run"
        fi
    done
    if [[ -n $reason ]]; then
        verdict[$name]="NOT RUN"
        note[$name]=$reason
        echo "=== $name: not run, $reason"
        write_summary
        continue
    fi

    echo "=== $name: ${command[$name]}"
    start=$SECONDS
    bash -c "${command[$name]}"
    status=$?
    seconds[$name]=$((SECONDS - start))
    if [[ $status -eq 0 && $interrupted -eq 0 ]]; then
        verdict[$name]=PASS
    else
        verdict[$name]=FAIL
        note[$name]="exit $status"
        [[ $interrupted -eq 1 ]] && note[$name]="exit $status, interrupted"
    fi
    echo "=== $name: ${verdict[$name]}"
    write_summary
done

# ----------------------------------------------------------------------------
# Steps side by side
# ----------------------------------------------------------------------------
# A step waits while a step that it names is undecided, so that a step that
# is not run gets the note that the table order would give it.
check_step() {
    local name=$1 dependency
    state=start
    reason=""
    for dependency in ${needs[$name]}; do
        [[ $dependency == - ]] && continue
        case ${verdict[$dependency]} in
            PASS)    ;;
            pending) state=wait; return ;;
            *)       state=skip; reason="needs $dependency, which did not pass"; return ;;
        esac
    done
    for dependency in ${after[$name]}; do
        [[ $dependency == - ]] && continue
        case ${verdict[$dependency]} in
            PASS | FAIL) ;;
            "NOT RUN")   state=skip; reason="reads the results of $dependency, which did not run"; return ;;
            *)           state=wait; return ;;
        esac
    done
}

# Each step leads a process group of its own, so that an interrupt can stop
# every tool that it started. Its input is closed, since steps share no
# terminal.
start_step() {
    local name=$1
    setsid bash -c "${command[$name]}" > "$log_dir/$name.log" 2>&1 < /dev/null &
    process[$name]=$!
    owner[$!]=$name
    began[$name]=$SECONDS
    running=$((running + 1))
    echo "=== $name: started, log in $log_dir/$name.log"
}

# Logs of build/NAME_summary.txt go to build/NAME_steps
if [[ $jobs -gt 1 ]]; then
    log_dir=$(basename "$summary")
    log_dir=$(dirname "$summary")/${log_dir%.txt}
    log_dir=${log_dir%_summary}_steps
    rm -rf "$log_dir"
    mkdir -p "$log_dir"
    declare -A process owner began
    running=0
fi

while [[ $jobs -gt 1 && $interrupted -eq 0 ]]; do
    for name in "${names[@]}"; do
        [[ ${verdict[$name]} == pending && -z ${process[$name]+set} ]] || continue
        check_step "$name"
        if [[ $state == skip ]]; then
            verdict[$name]="NOT RUN"
            note[$name]=$reason
            echo "=== $name: not run, $reason"
            write_summary
        elif [[ $state == start && $running -lt $jobs ]]; then
            start_step "$name"
        fi
    done
    [[ $running -eq 0 ]] && break

    finished=""
    wait -n -p finished
    status=$?
    if [[ -z ${finished-} ]]; then
        # A signal cuts the wait short. Any other return without a step
        # would leave the driver waiting for ever.
        if [[ $interrupted -eq 0 ]]; then
            echo "run_steps.sh: wait returned $status without a step, stopping" >&2
            interrupted=1
        fi
        continue
    fi
    name=${owner[$finished]}
    unset "owner[$finished]" "process[$name]"
    running=$((running - 1))
    seconds[$name]=$((SECONDS - began[$name]))
    if [[ $status -eq 0 ]]; then
        verdict[$name]=PASS
    else
        verdict[$name]=FAIL
        note[$name]="exit $status"
    fi
    echo "=== $name: ${verdict[$name]} after ${seconds[$name]} s, log in $log_dir/$name.log"
    write_summary
done

# Interrupted: running steps are stopped and fail, and the rest are not run
if [[ $jobs -gt 1 && $interrupted -eq 1 ]]; then
    for name in "${!process[@]}"; do
        kill -TERM -- "-${process[$name]}" 2> /dev/null
    done
    for attempt in {1..10}; do
        alive=0
        for name in "${!process[@]}"; do
            kill -0 -- "-${process[$name]}" 2> /dev/null && alive=1
        done
        [[ $alive -eq 0 ]] && break
        sleep 1
    done
    for name in "${names[@]}"; do
        [[ -n ${process[$name]+set} ]] || continue
        kill -KILL -- "-${process[$name]}" 2> /dev/null
        wait "${process[$name]}" 2> /dev/null
        seconds[$name]=$((SECONDS - began[$name]))
        verdict[$name]=FAIL
        note[$name]="interrupted"
        echo "=== $name: FAIL after ${seconds[$name]} s, interrupted, log in $log_dir/$name.log"
    done
    for name in "${names[@]}"; do
        if [[ ${verdict[$name]} == pending && -z ${process[$name]+set} ]]; then
            verdict[$name]="NOT RUN"
            note[$name]="the run was interrupted"
        fi
    done
    write_summary
fi

echo
cat "$summary"
if [[ $interrupted -eq 1 ]]; then
    exit 130
fi
for name in "${names[@]}"; do
    [[ ${verdict[$name]} == PASS ]] || exit 1
done
exit 0
