#!/bin/bash
# ============================================================================
# run_flat_timing.sh : flat timing sessions and their total
# ============================================================================

set -u

out=${FLAT_DIR:?FLAT_DIR is not set}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
mkdir -p "$out"

passed=0
failed=0

# One sta session for each mode and corner, so that the SDC's mean clock
# arrival is measured at that corner alone
for mode in $modes; do
    for corner in $corners; do
        top_spef_var=TOP_SPEF_$corner
        lane_spef_var=LANE_SPEF_$corner
        log=$out/${mode}_${corner}.log

        env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out" FLAT_LANES="${FLAT_LANES:-5}" \
            FLAT_SDC="${FLAT_SDC:-constraints/grapnel_edh.$mode.sdc}" \
            TOP_SPEF="${!top_spef_var:-}" LANE_SPEF="${!lane_spef_var:-}" \
            timeout "${FLAT_TIMEOUT:-1800}" \
            sta -no_init -no_splash -threads 4 -exit tests/flat_timing/flat_timing.tcl \
            > "$log" 2>&1
        status=$?

        grep -E '^(PASS|FAIL|NOTE) ' "$log"
        summary=$(tail -n 1 "$log")
        if [[ $summary =~ ^flat\ timing\ [a-z]+\ [A-Z]+:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
            passed=$((passed + BASH_REMATCH[1]))
            failed=$((failed + BASH_REMATCH[2]))
            if [[ $status -ne 0 && ${BASH_REMATCH[2]} -eq 0 ]]; then
                echo "FAIL session $mode $corner      exit $status after a clean summary, see $log"
                failed=$((failed + 1))
            fi
        else
            echo "FAIL session $mode $corner      ended without its summary (exit $status), see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "flat timing: $passed passed, $failed failed"
test "$failed" -eq 0
