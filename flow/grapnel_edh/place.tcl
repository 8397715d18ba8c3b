# ============================================================================
# place.tcl : placement and repair of the top's own cells
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/common/stages.tcl
read_db $build/2_3_scan.odb
read_sdc constraints/grapnel_edh.func.sdc
source flow/grapnel_edh/reserve.tcl
set_asap7_parasitics

# scan_en stays free in the flow, so that its net is buffered and the shift
# paths are repaired too. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_flow_dont_use

set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports

# ============================================================================
# Global placement
# ============================================================================

# The free area is mostly channel, gaps and margins around the lanes.
# A moderate density keeps each cluster near the lane pins it serves.
global_placement -timing_driven -density 0.6

# The placer leaves port buffers midway along their nets, which makes the
# outside driver pull a long wire. Each goes back beside its pin, and
# repair then buffers the route onwards.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
}
estimate_parasitics -placement

# ============================================================================
# Electrical repair and legalization
# ============================================================================

# The clock nets are left to the tree builder. Buffered here for length,
# reg_clk reached its tree through a BUFx4f driving 95 um.
set clock_nets {}
foreach port {core_clk reg_clk} {
  lappend clock_nets [get_nets [[[$block findBTerm $port] getNet] getName]]
}
set_dont_touch $clock_nets
repair_design -max_wire_length $target(max_wire_length_um)
spare_keep_flops
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Setup repair
# ============================================================================

# Clocks are ideal until the tree is built, so only setup is repaired here.
# Its margin of 60 ps, about 5% of the period, is kept for the clock tree
# and the routing that follow.
repair_timing -setup -setup_margin 60 -repair_tns 100
repair_design -max_wire_length $target(max_wire_length_um)
unset_dont_touch $clock_nets
spare_keep_flops
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

# Timing is reported in the functional mode as written
set_case_analysis 0 [get_ports scan_en]

# Utilization over the L counts the lanes' own cells and SRAMs, read from
# the lane views, and every placed cell of the top.
source $lane_views/edh_lane.area.tcl
set dbu2      [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
set die       [$block getDieArea]
set l_area    [expr {[$die dx] * [$die dy] / $dbu2}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set notch  [$blockage getBBox]
    set l_area [expr {$l_area - [$notch getDX] * [$notch getDY] / $dbu2}]
  }
}
set top_area  0.0
set top_cells 0
set top_taps  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set top_area [expr {$top_area + [$master getWidth] * [$master getHeight] / $dbu2}]
  if {[string match TAPCELL* [$master getName]]} {
    incr top_taps
  } else {
    incr top_cells
  }
}
set content [expr {5 * ($lane_cell_area + $lane_macro_area) + $top_area}]

set report [open $report_dir/3_place.rpt w]
puts $report [format "%-32s %10.1f um2" "Area of the L" $l_area]
puts $report [format "%-32s %10.1f um2" "Lane cells and SRAMs" [expr {5 * ($lane_cell_area + $lane_macro_area)}]]
puts $report [format "%-32s %10.1f um2" "Top cells, taps included" $top_area]
puts $report [format "%-32s %10d" "Top cells, taps apart" $top_cells]
puts $report [format "%-32s %10d" "Taps and end caps" $top_taps]
puts $report [format "%-32s %10.1f %%" "Utilization over the L" [expr {100 * $content / $l_area}]]
puts $report [format "%-32s %10.1f ps" "Worst setup slack, SS" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $report [format "%-32s %10.1f ps" "Total negative slack, SS" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
close $report

report_checks -path_delay max -corner ss -group_path_count 10 -format end \
  > $report_dir/3_place_worst_endpoints.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  > $report_dir/3_place_worst_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end \
  > $report_dir/3_place_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_electrical.rpt

write_db $build/3_place.odb
