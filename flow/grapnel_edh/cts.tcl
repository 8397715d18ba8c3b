# ============================================================================
# cts.tcl : top clock trees, balanced with the lanes' insertion delay
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/common/report.tcl
source flow/common/stages.tcl
source flow/grapnel_edh/lane_clock.tcl
read_db $build/3_place.odb
read_sdc constraints/grapnel_edh.func.sdc
source flow/grapnel_edh/reserve.tcl
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_flow_dont_use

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

# ============================================================================
# Tree buffers beside their loads
# ============================================================================
# The top's registers sit in the channel and in the gaps between lanes, and
# the builder's H-tree puts branch points over the lanes. Legalization then
# took a reg_clk leaf buffer 96 um away from its registers, to the next gap
# (264 ps of clock slew at tt in a trial). Each tree buffer is moved to the
# centre of its loads, leaves first, and legalized there.
proc load_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers $inst
    }
}
if {![llength $tree_buffers]} {
    error "the builder made no clkbuf_ instances"
}
# One pass for each level of the deepest tree, so that each buffer follows
# the buffers below it
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $tree_buffers {
        lassign [load_centre $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
                          [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
}

# ============================================================================
# Clock port buffers
# ============================================================================
# The clock ports lie on the south edge and the roots near the trees'
# centres, so each port gets a BUFx16f beside it to drive the wire to the
# root (137 ps of slew at the core_clk root's input in the trial).
foreach port {core_clk reg_clk} {
    set bterm [$block findBTerm $port]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set box [$bterm getBBox]
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.0}]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# ============================================================================
# reg_clk trunk below lane 1
# ============================================================================
# reg_clk's port and half of its registers lie in the gap east of lane 1,
# the rest in the gap west of it. The root's load centre falls over lane 1,
# and legalization took it into the west gap, so that two tree nets ran
# round lane 1 (119 and 161 um routed, 75.7 ps at tt in T13). The root
# is moved beside the port buffer instead, and its loads are split by side
# between two trunk buffers, one beside the root and one at the foot of
# the far gap. Only the root's own net then crosses, below lane 1.

# The lowest row under x, whose box is returned
proc lowest_row {x} {
    set lowest {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax] && ($lowest eq "" || [$box yMin] < [$lowest yMin])} {
            set lowest $box
        }
    }
    if {$lowest eq ""} {
        error "no row at x $x"
    }
    return $lowest
}

# Places an instance at the end of a row nearer to x
proc place_at_row_end {inst row x} {
    set width [[$inst getMaster] getWidth]
    if {$x < [$row xMin]} {
        $inst setLocation [$row xMin] [$row yMin]
    } else {
        $inst setLocation [expr {[$row xMax] - $width}] [$row yMin]
    }
    $inst setPlacementStatus PLACED
}

# Whether a lane lies between two x positions
proc lane_between {x0 x1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "edh_lane"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] > min($x0, $x1) && [$box xMax] < max($x0, $x1)} {
            return 1
        }
    }
    return 0
}

set reg_root [$block findInst clkbuf_0_reg_clk]
if {$reg_root eq "NULL"} {
    error "the builder made no clkbuf_0_reg_clk"
}
set box [[$block findBTerm reg_clk] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set near_loads {}
set far_loads {}
set far_xs {}
foreach iterm [[[$reg_root findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lane_between $x $port_x]} {
        lappend far_loads $pin
        lappend far_xs $x
        set far_iterm $iterm
    } else {
        lappend near_loads $pin
    }
}

set far_buffer {}
if {[llength $far_loads]} {
    set far_xs [lsort -integer $far_xs]
    if {[lane_between [lindex $far_xs 0] [lindex $far_xs end]]} {
        error "reg_clk's far loads lie in more than one gap"
    }
    set far_x [expr {[tcl::mathop::+ {*}$far_xs] / [llength $far_xs]}]
    set near_row [lowest_row $port_x]
    set far_row [lowest_row $far_x]
    place_at_row_end $reg_root $near_row $far_x
    if {[llength $near_loads]} {
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $near_loads \
            -location [list [expr {$port_x / double($dbu)}] [expr {[$near_row yMin] / double($dbu)}]] \
            -buffer_name reg_clk_trunk_near -net_name reg_clk_near
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far_loads \
        -location [list [expr {$far_x / double($dbu)}] [expr {[$far_row yMin] / double($dbu)}]] \
        -buffer_name reg_clk_trunk_far -net_name reg_clk_far
    set far_buffer [[[$far_iterm getNet] getFirstOutput] getInst]
    place_at_row_end $far_buffer $far_row $port_x
    puts "cts: reg_clk root beside its port, [llength $near_loads] near and [llength $far_loads] far loads"
}
detailed_placement

# The moves leave some tree nets long, and wires over 60 um are buffered
# again. reg_clk's trunk must not be, because no buffer can stand below
# lane 1, and the repair stops on a held net (RSZ-3006), so the far trunk
# buffer is joined to the trunk only after it.
set far_input {}
if {[llength $far_loads]} {
    set far_input [$far_buffer findITerm A]
    set trunk_net [$far_input getNet]
    $far_input disconnect
}
repair_clock_nets -max_wire_length 60
if {$far_input ne ""} {
    $far_input connect $trunk_net
}
detailed_placement
estimate_parasitics -placement

# A tree wire that must run round a lane cannot be split over it: reg_clk's
# BUFx4f drove 95 um past lane 1 with 88 ps at the next buffer at tt. Every
# tree buffer whose net reads over 35 ps at ss becomes a BUFx16f. reg_clk's
# far trunk buffer stays a BUFx12, whose input has half the capacitance at
# the end of the trunk (58 against 62 ps at tt after global routing).
sta::worst_slack_cmd max
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set resized 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getMaster] eq $strong || $inst eq $far_buffer} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$worst > 35.0} {
    $inst swapMaster $strong
    incr resized
  }
}
puts "cts: $resized tree buffers sized up to BUFx16f"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Budgets after the tree
# ============================================================================
set ::clock_tree_built 1
read_sdc constraints/grapnel_edh.func.sdc
source flow/grapnel_edh/reserve.tcl
unset_case_analysis [get_ports scan_en]
report_stage tree $report_dir/4_cts_tree_summary.rpt

# ============================================================================
# Repair
# ============================================================================
repair_after_tree 10

# The hold repair leaves the m_tready pins of the lanes nearest the
# drop-code pins under its margin and inserts nothing there (RSZ-0064, T34),
# so each such pin gets a delay cell of its own
unset_dont_use {HB*xp67_ASAP7_75t_R}
set lane_pins [get_pins {g_lane[*].u_lane/m_tready}]
if {[llength $lane_pins] != 5} {
  error "cts: [llength $lane_pins] lane m_tready pins found, expected 5"
}
set delayed 0
foreach pin $lane_pins {
  set path  [find_timing_paths -to $pin -path_delay min -scenes ff]
  set slack [get_property $path slack]
  if {$slack < 10.0 && [regexp {g_lane\[(\d+)\]} [get_full_name $pin] -> lane]} {
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
      -buffer_name hold_m_tready_$lane -net_name hold_m_tready_net_$lane
    puts [format "cts: delay cell on lane %d's m_tready, hold %.1f ps at ff" $lane $slack]
    incr delayed
  }
}
set_flow_dont_use
if {$delayed} {
  detailed_placement
  estimate_parasitics -placement
}
write_db $build/4_cts.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage cts $report_dir/4_cts_summary.rpt
report_lane_clock core_clk $report_dir/4_cts_lane_clock.rpt
report_clock_files $report_dir/4_cts_clock.rpt
report_stage_paths $report_dir 4_cts
