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
# Both are comma-separated step names, or "-" for none.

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
# Steps
# ----------------------------------------------------------------------------
# A step that Ctrl-C stops fails, and the rest are not run. Without the trap
# the driver would stop with it and leave no summary.
interrupted=0
trap 'interrupted=1' INT TERM

write_summary
for name in "${names[@]}"; do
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

echo
cat "$summary"
if [[ $interrupted -eq 1 ]]; then
    exit 130
fi
for name in "${names[@]}"; do
    [[ ${verdict[$name]} == PASS ]] || exit 1
done
exit 0
