#!/bin/bash
# ============================================================================
# run_groups.sh : path-group sessions and their merged report
# ============================================================================

set -u

out=${GROUPS_DIR:?GROUPS_DIR is not set}
levels=${GROUPS_LEVELS:-edh_lane grapnel_edh}
corners=${GROUPS_CORNERS:-SS FF}
mkdir -p "$out"
rm -f "$out"/*.tsv

passed=0
failed=0

# One sta session for each level and corner, as the flat timing runs them
for level in $levels; do
    for corner in $corners; do
        lane_spef_var=LANE_SPEF_$corner
        top_spef_var=TOP_SPEF_$corner
        log=$out/${level}_${corner}.log

        env GROUPS_LEVEL="$level" GROUPS_CORNER="$corner" GROUPS_OUT="$out" GROUPS_LANES="${GROUPS_LANES:-5}" \
            GROUPS_SDC="${GROUPS_SDC:-constraints/$level.func.sdc}" \
            LANE_NETLIST="${LANE_NETLIST:-build/edh_lane/6_final.v}" \
            TOP_NETLIST="${TOP_NETLIST:-build/grapnel_edh/6_final.v}" \
            LANE_SPEF="${!lane_spef_var:-}" TOP_SPEF="${!top_spef_var:-}" \
            timeout "${GROUPS_TIMEOUT:-1800}" \
            sta -no_init -no_splash -threads 4 -exit tests/grade/path_groups.tcl \
            > "$log" 2>&1
        status=$?

        grep -E '^(PASS|FAIL|NOTE|SLACK) ' "$log"
        summary=$(tail -n 1 "$log")
        if [[ $summary =~ ^path\ groups\ [a-z_]+\ [A-Z]+:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
            passed=$((passed + BASH_REMATCH[1]))
            failed=$((failed + BASH_REMATCH[2]))
            if [[ $status -ne 0 && ${BASH_REMATCH[2]} -eq 0 ]]; then
                echo "FAIL session $level $corner      exit $status after a clean summary, see $log"
                failed=$((failed + 1))
            fi
        else
            echo "FAIL session $level $corner      ended without its summary (exit $status), see $log"
            failed=$((failed + 1))
        fi
    done
done

if ! tclsh tests/grade/report_groups.tcl "$out" > "$out/groups.rpt" 2> "$out/report.log"; then
    echo "FAIL report          $(head -n 1 "$out/report.log")"
    failed=$((failed + 1))
else
    cat "$out/groups.rpt"
fi

echo "path groups: $passed passed, $failed failed"
test "$failed" -eq 0
