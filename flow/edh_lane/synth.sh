#!/usr/bin/env bash
# ============================================================================
# synth.sh : lane synthesis through OpenROAD-flow-scripts
# ============================================================================

set -euo pipefail

# The speed grade's period, which the constraints and synthesis read
: "${EDH_PERIOD_PS:?EDH_PERIOD_PS (the core_clk period in ps) is not set}"

build=${BUILD_DIR:-build/edh_lane}
results=$build/orfs/results/asap7/edh_lane/base
reports=$build/orfs/reports/asap7/edh_lane/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is added because it has no scan twin.
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="$PWD/flow/edh_lane/config.mk"
      WORK_HOME="$PWD/$build/orfs"
      PROJECT_ROOT="$PWD"
      LANE_RTL="$LANE_RTL"
      NUM_CORES=4
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")

"${orfs[@]}" clean_synth
"${orfs[@]}" synth

mkdir -p "$build/reports"
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$reports/synth_stat.txt" "$build/reports/synth_stat.txt"

# Cell count, area, flip-flops and SLVT share
awk '
    $1 ~ /^[0-9]+$/ && $3 ~ /_ASAP7_75t_|^fakeram/ {
        cells += $1
        if ($3 ~ /^DFF/)        flops += $1
        if ($3 ~ /_ASAP7_75t_SL$/) slvt += $1
        if ($3 ~ /^fakeram/)    macros += $1
    }
    /Chip area/ { area = $NF }
    END {
        printf "%-24s %10d\n", "cells", cells
        printf "%-24s %10d\n", "flip-flops", flops
        printf "%-24s %10d\n", "macros", macros
        printf "%-24s %10.1f %%\n", "SLVT share", 100.0 * slvt / cells
        printf "%-24s %10s um2\n", "area", area
    }' "$build/reports/synth_stat.txt" | tee "$build/reports/synth_summary.rpt"
