# ============================================================================
# global_route.tcl : top global route, repair and fill
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/common/report.tcl
source flow/common/stages.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/grapnel_edh.func.sdc
source flow/grapnel_edh/reserve.tcl
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_flow_dont_use

# ============================================================================
# Global route
# ============================================================================
# The lanes route on M1 to M7 and their abstracts obstruct all of it, so
# the top's nets run in the channel, gaps and margins.
set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
  -clock M4-$target(max_routing_layer)
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-$target(max_routing_layer) 0.25

# The tree's nets are held, so that the repair for length buffers data nets
# alone. It had put a BUFx4f on 95 um of reg_clk's tree, 87.5 ps at tt.
set clock_nets [lsearch -all -inline -exact -index 1 \
  [lmap net [[ord::get_db_block] getNets] {list $net [$net getSigType]}] CLOCK]
foreach entry $clock_nets {
  [lindex $entry 0] setDoNotTouch 1
}
# Hold is repaired here with 20 ps of margin. In T40 the worst hold path at
# ff, a scan link between two spare flip-flops of the channel whose clock
# branches differ by 47 ps, read 12.7 ps better on the global route than on
# the extracted wires and passed sign-off by 0.9 ps after a repair with
# 10 ps of margin. The top has no hold repair after detailed routing.
global_route_and_repair $report_dir 20 $target(max_wire_length_um)

# A weak gate whose net runs along the south margin below a lane reads far
# less slew on the global route than once routed (T38: an OR3x1 of the
# register port driving 94 um on M4 below lane 1, 351 ps routed against
# the 320 ps limit, with no pin over 80% of it at global route). Slew is
# repaired once more with half the limit as margin.
repair_design -slew_margin 50 -cap_margin 10 -max_wire_length $target(max_wire_length_um)
global_route -start_incremental
spare_keep_flops
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_slew.rpt
estimate_parasitics -global_routing
foreach entry $clock_nets {
  [lindex $entry 0] setDoNotTouch 0
}

# ============================================================================
# Fill
# ============================================================================
place_fill {L R}

write_db $build/5_1_grt.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage grt $report_dir/5_1_grt_summary.rpt
report_stage_paths $report_dir 5_1_grt
