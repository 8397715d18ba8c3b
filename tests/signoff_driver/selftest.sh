#!/bin/bash
# ============================================================================
# selftest.sh : sign-off step driver on a table of short steps
# ============================================================================
#
# usage: selftest.sh FOLDER

set -u

out=${1:?usage: selftest.sh FOLDER}
here=$(dirname "$0")
driver=$here/run_steps.sh
rm -rf "$out"
mkdir -p "$out"

export DRIVER_STEPS
DRIVER_STEPS=$(< tests/cases/driver_steps.txt)

failures=0
check() {
    local label=$1
    shift
    if "$@"; then
        echo "PASS $label"
    else
        echo "FAIL $label"
        failures=$((failures + 1))
    fi
}

# Step, result and note of every summary row, without the seconds column
verdicts() {
    awk 'NR > 3 && NF && !/ passed, / { print substr($0, 1, 36) substr($0, 46) }' "$1"
}

mark() {
    cat "$MARKS/$1" 2> /dev/null || echo 0
}

logs_present() {
    local folder=$1 step
    shift
    for step in "$@"; do
        [[ -e $folder/$step.log ]] || return 1
    done
}

# ----------------------------------------------------------------------------
# One driver at both step counts
# ----------------------------------------------------------------------------
# $1 is the driver and $2 a folder of its own. Prints a line for each check
# and returns the count that failed.
run_checks() {
    local candidate=$1 folder=$2 status
    failures=0
    mkdir -p "$folder/marks_2" "$folder/marks_1"

    MARKS=$folder/marks_2 STEP_JOBS=2 "$candidate" "$folder/two_summary.txt" DRIVER_STEPS \
        > "$folder/two.log" 2>&1
    status=$?
    MARKS=$folder/marks_2
    check "exit 1 after a failed step" test "$status" -eq 1
    check "left and right overlap at STEP_JOBS=2" \
        test "$(mark left.start)" -lt "$(mark right.end)" -a "$(mark right.start)" -lt "$(mark left.end)"
    check "joined starts after both of its needs end" \
        test "$(mark joined.start)" -ge "$(mark left.end)" -a "$(mark joined.start)" -ge "$(mark right.end)" \
             -a "$(mark right.end)" -gt 0
    check "dependant of a failed need not run" \
        grep -Eq '^dependant +NOT RUN +- +needs broken, which did not pass$' "$folder/two_summary.txt"
    check "dependant never started" test ! -e "$MARKS/dependant.start"
    check "step after a failed step runs" grep -Eq '^late +PASS ' "$folder/two_summary.txt"
    check "not run passes down" \
        grep -Eq '^orphan +NOT RUN +- +needs dependant, which did not pass$' "$folder/two_summary.txt"
    check "after a step not run" \
        grep -Eq '^reader +NOT RUN +- +reads the results of dependant, which did not run$' "$folder/two_summary.txt"
    check "a log for each step run" logs_present "$folder/two_steps" left right joined broken late
    check "no log for a step not run" test ! -e "$folder/two_steps/dependant.log"
    check "start and end lines" grep -Eq '^=== left: PASS after [0-9]+ s, log in .*/two_steps/left\.log$' "$folder/two.log"

    MARKS=$folder/marks_1 STEP_JOBS=1 "$candidate" "$folder/one_summary.txt" DRIVER_STEPS \
        > "$folder/one.log" 2>&1
    status=$?
    MARKS=$folder/marks_1
    check "exit 1 at STEP_JOBS=1" test "$status" -eq 1
    check "left and right in turn at STEP_JOBS=1" test "$(mark right.start)" -ge "$(mark left.end)"
    verdicts "$folder/two_summary.txt" > "$folder/two_verdicts.txt"
    verdicts "$folder/one_summary.txt" > "$folder/one_verdicts.txt"
    check "same verdicts at STEP_JOBS=1 and 2" cmp -s "$folder/two_verdicts.txt" "$folder/one_verdicts.txt"
    check "eight rows" test "$(wc -l < "$folder/one_verdicts.txt")" -eq 8
    return "$failures"
}

# ----------------------------------------------------------------------------
# The driver
# ----------------------------------------------------------------------------
echo "driver:"
run_checks "$driver" "$out/driver"
driver_failures=$?

# TERM while a step runs: its process group is stopped, it fails, the rest
# are not run, and the driver exits 130. A background job ignores SIGINT,
# so Ctrl-C itself cannot be sent from here.
echo "interrupt:"
failures=0
MARKS=$out/interrupt
mkdir -p "$MARKS"
export MARKS
INTERRUPT_STEPS="sleeper - - echo \$\$ > $MARKS/sleeper.pid && sleep 30 && touch $MARKS/sleeper.done
waiter  sleeper - true" \
    STEP_JOBS=2 "$driver" "$out/interrupt_summary.txt" INTERRUPT_STEPS > "$out/interrupt.log" 2>&1 &
driver_pid=$!
for attempt in {1..50}; do
    [[ -s $MARKS/sleeper.pid ]] && break
    sleep 0.1
done
kill -TERM "$driver_pid"
wait "$driver_pid"
status=$?
check "exit 130" test "$status" -eq 130
check "running step fails" grep -Eq '^sleeper +FAIL +[0-9]+  interrupted$' "$out/interrupt_summary.txt"
check "waiting step not run" grep -Eq '^waiter +NOT RUN +- +the run was interrupted$' "$out/interrupt_summary.txt"
check "process group stopped" bash -c "! kill -0 -- -$(cat "$MARKS/sleeper.pid" 2> /dev/null || echo 1) 2> /dev/null"
check "step did not go on" test ! -e "$MARKS/sleeper.done"
driver_failures=$((driver_failures + failures))

# ----------------------------------------------------------------------------
# Bad input: a driver that ignores needs
# ----------------------------------------------------------------------------
# The copy must fail the checks of needs, at either step count
echo "driver without needs:"
sed 's/for dependency in \${needs\[\$name\]}; do/for dependency in -; do/' "$driver" > "$out/no_needs.sh"
chmod +x "$out/no_needs.sh"
test "$(grep -c 'for dependency in -; do' "$out/no_needs.sh")" -eq 2 || {
    echo "FAIL the copy without needs was not made"
    exit 1
}
run_checks "$out/no_needs.sh" "$out/no_needs" > "$out/no_needs_checks.log"
copy_failures=$?
cat "$out/no_needs_checks.log"
grep -q '^FAIL joined starts after both of its needs end$' "$out/no_needs_checks.log"
copy_needs=$?
grep -q '^FAIL dependant of a failed need not run$' "$out/no_needs_checks.log"
copy_dependant=$?

echo
if [[ $driver_failures -eq 0 && $copy_failures -gt 0 && $copy_needs -eq 0 && $copy_dependant -eq 0 ]]; then
    echo "signoff driver selftest: every check passed on the driver, and the copy without needs failed $copy_failures"
    exit 0
fi
echo "signoff driver selftest: $driver_failures checks failed on the driver, $copy_failures on the copy without needs"
exit 1
