#!/usr/bin/env bash
# ============================================================================
# synth.sh : top synthesis through OpenROAD-flow-scripts
# ============================================================================

set -euo pipefail

# The speed grade's period, which the constraints and synthesis read
: "${EDH_PERIOD_PS:?EDH_PERIOD_PS (the core_clk period in ps) is not set}"

build=${BUILD_DIR:-build/grapnel_edh}
lane_views=${LANE_VIEWS:-build/lane_views}
top_rtl=$(printf "$PWD/%s " $TOP_RTL)
results=$build/orfs/results/asap7/grapnel_edh/base
reports=$build/orfs/reports/asap7/grapnel_edh/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is added because it has no scan twin.
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="$PWD/flow/grapnel_edh/config.mk"
      WORK_HOME="$PWD/$build/orfs"
      PROJECT_ROOT="$PWD"
      LANE_VIEWS="$PWD/$lane_views"
      TOP_RTL="$top_rtl"
      NUM_CORES=4
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*")

"${orfs[@]}" clean_synth
"${orfs[@]}" synth

mkdir -p "$build/reports"
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$reports/synth_stat.txt" "$build/reports/synth_stat.txt"

# Own cells of the top, the lanes apart
awk '
    $1 ~ /^[0-9]+$/ && $3 ~ /_ASAP7_75t_/ {
        cells += $1
        if ($3 ~ /^DFF/) flops += $1
    }
    $1 ~ /^[0-9]+$/ && $3 == "edh_lane" { lanes += $1 }
    END {
        printf "%-24s %10d\n", "cells", cells
        printf "%-24s %10d\n", "flip-flops", flops
        printf "%-24s %10d\n", "lanes", lanes
    }' "$build/reports/synth_stat.txt" | tee "$build/reports/synth_summary.rpt"
