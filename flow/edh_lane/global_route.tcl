# ============================================================================
# global_route.tcl : lane global route, repair and fill
# ============================================================================

source flow/common/views.tcl
source flow/common/report.tcl
source $::env(TARGETS)

set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/4_cts.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
set ::clock_tree_built 1
read_sdc_strict constraints/edh_lane.func.sdc
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# ============================================================================
# Global route
# ============================================================================
# The M2 adjustment is above the rest, because M2 holds the cells' pin
# access beside the rails.
set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
    -clock M4-$target(max_routing_layer)
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-$target(max_routing_layer) 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first $reports/5_1_grt_first_summary.rpt

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt
estimate_parasitics -global_routing

# Hold stays as the clock tree stage repaired it, with its 10 ps margin.
# Hold repair here placed a buffer whose pin the router could not reach,
# and stopped the session (DRT-0073).
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
estimate_parasitics -global_routing

# ============================================================================
# Fill
# ============================================================================
# Fill goes in before detailed routing, so that the router sees the decap
# and filler cells' rails. Each row takes fill of its own threshold
# flavour, so every flavour in use is offered.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/5_1_grt.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage grt $reports/5_1_grt_summary.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
