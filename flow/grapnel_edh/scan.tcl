# ============================================================================
# scan.tcl : scan flip-flops and chains 30 and 31 of the top
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
read_db $build/2_2_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Scan twins
# ============================================================================

# The reset synchronizers' release stages (release_stage in edh_reset_sync)
# assert asynchronously, have no scan twin and stay out of the chains.
set swapped [scan_swap_flops scan_en {*release_stage*}]
puts "scan: $swapped flip-flops swapped"
global_connect

# ============================================================================
# Provisional placement
# ============================================================================

# The chains follow the cells' places, so the cells get a first, untimed
# global placement here. place.tcl then places them for good.
global_placement -density 0.6

# ============================================================================
# Ties
# ============================================================================
# Each tie load gets its own tie cell before the spares exist, because
# repair_tie_fanout also splits the spares' dont_touch tie nets.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# ============================================================================
# Spare islands
# ============================================================================
# Four in each gap between lanes 0, 1 and 2, with one flip-flop of each
# clock, three between lane 4 and the notch and three by the contone
# inputs, each as four rows that fit between the end taps there. Eight
# along the channel and eight under the notch as two rows. Islands outside
# the gaps have two core_clk flip-flops (Grapnel-EDH specification, section
# 10.7.3). They join the chains below.
set islands {}
foreach x {99.792 196.560} column {a b} {
  for {set k 0} {$k < 4} {incr k} {
    lappend islands [list gap_$column$k $x [expr {12.960 + 21.600 * $k}] {core_clk reg_clk} 2.808]
  }
}
for {set k 0} {$k < 8} {incr k} {
  lappend islands [list channel_$k [expr {12.461 + 24.921 * $k}] 95.052 {core_clk core_clk}]
  lappend islands [list notch_$k [expr {206.079 + 13.419 * $k}] 106.000 {core_clk core_clk}]
}
for {set k 0} {$k < 3} {incr k} {
  lappend islands [list strip_$k 196.668 [expr {116.300 + 29.512 * $k}] {core_clk core_clk} 2.808]
}
set mend [expr {[info exists ::env(TOP_SPARE_MEND)] && $::env(TOP_SPARE_MEND)}]
if {$mend} {
  lappend islands [list channel_8 154.2 98.5 {core_clk core_clk}]
}
foreach y {78.0 95.0 112.0} k {0 1 2} {
  lappend islands [list west_$k 2.808 $y {core_clk core_clk} 2.808]
}

# Two islands of logic spares alone by lane 0's port repeaters,
# since a spare flip-flop there took the end of a scan chain (run T23)
if {$mend} {
  foreach y {10.0 30.0} k {3 4} {
    lappend islands [list west_$k 2.808 $y {} 2.808]
  }
}
set enable_net [[$block findBTerm scan_en] getNet]
set spares [spare_islands $islands 5.4 $enable_net $build/spares.txt]
puts "scan: $spares spare cells in [llength $islands] islands"

# ============================================================================
# Scan chains
# ============================================================================

# First stages of the synchronizers, edh_sync2's meta and the assertion
# copy's first register in edh_reset_sync. A chain must not end on one,
# since scan_out would then load a node that can go metastable.
set first_stage {\.meta\$|\.assert_stage\\?\[0\\?\]}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set order_file [open $build/scan_chains.txt w]
puts $order_file "# Scan chains of grapnel_edh, written by flow/grapnel_edh/scan.tcl"
puts $order_file "# SDFH has only QN, so every flip-flop inverts: a bit shifted in at"
puts $order_file "# scan_in\[n\] is held inverted p times at position p, and leaves at"
puts $order_file "# scan_out\[n\] inverted once for every flip-flop of the chain."
puts $order_file "# chain position instance"

set report [open $report_dir/2_3_scan.rpt w]
puts $report [format "%-6s %-9s %7s  %-44s %-44s %s" Chain Clock Length First Last "Spare link (um)"]

# Spare flip-flops join each chain after its working registers. In one
# tour with those, most islands came last and were linked over 95 to
# 117 um, beyond what an SDFHx1 drives within the slew limit (run T26).
# Half the floorplan check's 90 um is planned, since the timed placement
# still moves the working registers.
set spare_link_plan 45.0

foreach {clock chain} {core_clk 30 reg_clk 31} {
  set members {}
  set spare_members {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [[[$inst findITerm CLK] getNet] getName] eq $clock} {
      set place($inst) [centre $inst]
      if {[string match spare_* [$inst getName]]} {
        lappend spare_members $inst
      } else {
        lappend members $inst
      }
    }
  }

  # Nearest neighbour, from the scan_in pin on
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set here  [centre [lindex [$scan_in getBPins] 0]]
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $members]} {incr i} {
      set d [distance $here $place([lindex $members $i])]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set next [lindex $members $best]
    lappend order $next
    set members [lreplace $members $best $best]
    set here $place($next)
  }
  if {[llength $order] < 2} {
    error "scan: chain $chain has fewer than two working flip-flops"
  }

  # A first stage at the end makes way for the last plain register
  if {[regexp $first_stage [[lindex $order end] getName]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![regexp $first_stage [[lindex $order $i] getName]]} {
        set order [linsert [lreplace $order $i $i] end [lindex $order $i]]
        break
      }
    }
  }

  # Spares, the one nearest the chain first, each into the link where it
  # adds the least wire while both its links stay within the plan. The
  # ends stay working registers, because a spare there becomes the port
  # register of its chain and falls outside the port skew (run T23).
  set limit [expr {$spare_link_plan * $dbu}]
  while {[llength $spare_members] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $spare_members]} {incr i} {
      set spare_place $place([lindex $spare_members $i])
      foreach inst $order {
        set d [distance $spare_place $place($inst)]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
    }
    set spare [lindex $spare_members $best]
    set spare_members [lreplace $spare_members $best $best]

    set best_link 0
    set best_cost {inf inf}
    for {set i 1} {$i < [llength $order]} {incr i} {
      set before $place([lindex $order [expr {$i - 1}]])
      set after $place([lindex $order $i])
      set into [distance $before $place($spare)]
      set onward [distance $place($spare) $after]
      set longer [expr {max($into, $onward)}]
      set cost [list [expr {$longer > $limit ? $longer : 0}] \
        [expr {$into + $onward - [distance $before $after]}]]
      if {[lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best_link $i
        set best_cost $cost
      }
    }
    if {[lindex $best_cost 0] > 0} {
      utl::warn FLW 2 "scan: [$spare getName] joins chain $chain by a link of\
        [format %.1f [expr {[lindex $best_cost 0] / double($dbu)}]] um"
    }
    set order [linsert $order $best_link $spare]
  }

  # Longest planned link at a spare
  set longest_spare_link 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    if {[string match spare_* [$from getName]] || [string match spare_* [$to getName]]} {
      set longest_spare_link [expr {max($longest_spare_link, [distance $place($from) $place($to)])}]
    }
  }

  # scan_in to the first SI, each QN to the next SI, the last QN to
  # scan_out, which the RTL ties low until now. Port buffers follow in
  # place.tcl.
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }
  connect_output_port $scan_out $previous

  puts $report [format "%-6d %-9s %7d  %-44s %-44s %8.1f" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] [expr {$longest_spare_link / double($dbu)}]]
}
close $order_file
close $report

write_db $build/2_3_scan.odb
