# ============================================================================
# final.tcl : lane final database, parasitics and reports
# ============================================================================

source flow/common/views.tcl
source flow/common/report.tcl
source flow/common/stages.tcl
source flow/common/names.tcl
source flow/common/spares.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/$::env(FINAL_FROM)
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
set ::clock_tree_built 1

# ============================================================================
# Final database and parasitics
# ============================================================================
# Spare flip-flops are held only once the last repair has run, since
# repair after global routing rebuffers the scan enable nets that they share
# and stops at a dont_touch load (ODB-0370).
puts "final: [spare_hold_flops] spare flip-flops held"
rename_bracketed_names
write_final $build
read_sdc_strict constraints/edh_lane.func.sdc

# ============================================================================
# Reports
# ============================================================================
report_stage final $reports/6_final_summary.rpt
report_stage_paths $reports 6_final
report_clock_files $reports/6_final_clock.rpt
# The kit's technology LEF states no antenna rule and its libraries have no
# diode, so antenna repair has nothing to do; the check runs all the same.
check_antennas -report_file $reports/6_final_antenna.rpt
report_final_route $reports 0.08
