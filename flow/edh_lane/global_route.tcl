# ============================================================================
# global_route.tcl : lane global route, repair and fill
# ============================================================================

source flow/common/views.tcl
source flow/common/report.tcl
source flow/common/stages.tcl
source $::env(TARGETS)

set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/4_cts.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
set ::clock_tree_built 1
read_sdc_strict constraints/edh_lane.func.sdc
source flow/edh_lane/reserve.tcl
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_flow_dont_use

# ============================================================================
# Global route
# ============================================================================
# M2 and M3 hold the cells' pin access, and with 0.4 and 0.25 the global
# router kept 93% of the wire on M2 to M4 (M7 at 1%), which left the
# detailed router crowded pins in the table rows. Higher adjustments there
# send the longer nets up.
set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
    -clock M4-$target(max_routing_layer)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$target(max_routing_layer) 0.25

# Hold is repaired with 15 ps to spare: with 10, the lane's sign-off read
# 2.7 ps at ff after routing (run L9), short of the 4 to 6 ps by which flat
# timing of the whole block reads hold inside a lane worse.
global_route_and_repair $reports 15

# ============================================================================
# Fill
# ============================================================================
place_fill {L R SL}

write_db $build/5_1_grt.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage grt $reports/5_1_grt_summary.rpt
report_stage_paths $reports 5_1_grt
