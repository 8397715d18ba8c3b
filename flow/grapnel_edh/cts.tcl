# ============================================================================
# cts.tcl : top clock trees, balanced with the lanes' insertion delay
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/common/report.tcl
source flow/grapnel_edh/lane_clock.tcl
read_db $build/3_place.odb
read_sdc constraints/grapnel_edh.func.sdc
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]

# ============================================================================
# Clock trees
# ============================================================================
# Dummy loads are left out, because the builder takes them from the fast
# corner's Liberty, whose cells have no physical master here (CTS-0118).
# Each lane's view gives its internal insertion delay as the clock pin's
# clock-tree path, and the builder clocks the lane pins that much ahead of
# the top's own registers.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -dont_use_dummy_load
estimate_parasitics -placement

# ============================================================================
# Budgets after the tree
# ============================================================================
set ::clock_tree_built 1
read_sdc constraints/grapnel_edh.func.sdc
unset_case_analysis [get_ports scan_en]
report_stage tree $report_dir/4_cts_tree_summary.rpt

# ============================================================================
# Repair
# ============================================================================
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/4_cts.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage cts $report_dir/4_cts_summary.rpt
report_lane_clock core_clk $report_dir/4_cts_lane_clock.rpt
report_clock_latency -scenes ss > $report_dir/4_cts_clock.rpt
report_clock_latency -scenes ff >> $report_dir/4_cts_clock.rpt
report_clock_skew -setup -scenes ss >> $report_dir/4_cts_clock.rpt
report_clock_skew -hold -scenes ff >> $report_dir/4_cts_clock.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/4_cts_hold.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $report_dir/4_cts_setup.rpt
