# ============================================================================
# final.tcl : top final database, parasitics and reports
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/common/report.tcl
source flow/grapnel_edh/lane_clock.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1

# ============================================================================
# Final database
# ============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
check_placement -verbose
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ============================================================================
# Parasitics
# ============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc constraints/grapnel_edh.func.sdc

# ============================================================================
# Reports
# ============================================================================
report_stage final $report_dir/6_final_summary.rpt
report_lane_clock core_clk $report_dir/6_final_lane_clock.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/6_final_setup.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/6_final_hold.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -format end >> $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt

set clock_report $report_dir/6_final_clock.rpt
report_clock_latency -scenes ss > $clock_report
report_clock_latency -scenes ff >> $clock_report
report_clock_skew -setup -scenes ss >> $clock_report
report_clock_skew -hold -scenes ff >> $clock_report

set markers 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set drc [open $report_dir/5_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
set output [open $report_dir/6_final_route.rpt w]
puts $output [format "%-30s %10d" "router markers" $markers]
close $output

# ============================================================================
# Picture
# ============================================================================
save_layout_image $report_dir/6_final_layout.png 0.25
