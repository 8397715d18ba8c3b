# ============================================================================
# final.tcl : lane final database, parasitics and reports
# ============================================================================

source flow/common/views.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/5_2_route.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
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
read_sdc_strict constraints/edh_lane.func.sdc

# ============================================================================
# Reports
# ============================================================================
report_stage final $reports/6_final_summary.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $reports/6_final_setup.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $reports/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $reports/6_final_hold.rpt
report_checks -path_delay min -scenes ss -group_path_count 10 -format end >> $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

set clock_report $reports/6_final_clock.rpt
report_clock_latency -scenes ss > $clock_report
report_clock_latency -scenes ff >> $clock_report
report_clock_skew -setup -scenes ss >> $clock_report
report_clock_skew -hold -scenes ff >> $clock_report

# Router markers left after the last iteration
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set drc [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $drc]]
    close $drc
}
set output [open $reports/6_final_route.rpt w]
puts $output [format "%-30s %10d" "router markers" $markers]
close $output

# ============================================================================
# Picture
# ============================================================================
save_layout_image $reports/6_final_layout.png 0.08
