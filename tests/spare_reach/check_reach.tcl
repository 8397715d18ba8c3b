# ============================================================================
# check_reach.tcl : spare islands against each cell's timing reach
# ============================================================================

set level      $::env(REACH_LEVEL)
set out_dir    $::env(REACH_OUT)
set session    "spare reach $level"
set item_width 22
file mkdir $out_dir
source [file join [file dirname [info script]] .. common timing_session.tcl]

# Rule constants
set near_limit      12.0
set islands_needed  4
set slack_share     0.25

proc um {value} {
    return [format %.1f $value]
}

# ============================================================================
# Inputs
# ============================================================================
set odb    $::env(REACH_ODB)
set spef   $::env(REACH_SPEF)
set sdc    $::env(REACH_SDC)
set spares $::env(REACH_SPARES)

set libraries [liberty_files SS]
set inputs    [list $odb $spef $sdc $spares]
if {$level eq "top"} {
    set lane_lib $::env(REACH_LANE_LIB)
    lappend inputs $lane_lib
} elseif {$level ne "lane"} {
    result 0 inputs "REACH_LEVEL is '$level', not lane or top"
    finish
}
set missing [missing_files [concat $inputs $libraries]]
result [expr {![llength $missing]}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "database, SPEF, SDC, spare list and SS Liberty at hand"}]
if {[llength $missing]} {
    finish
}

# Cost of an island at d um, in ps: linear * d + square * d^2
set cost [expr {[info exists ::env(REACH_COST)] ? $::env(REACH_COST) : "1.77 0.0056"}]
if {[llength $cost] != 2 || ![string is double -strict [lindex $cost 0]] ||
    ![string is double -strict [lindex $cost 1]] || [lindex $cost 0] <= 0 || [lindex $cost 1] < 0} {
    result 0 "reach cost" "REACH_COST '$cost' is not two coefficients, linear above 0"
    finish
}
lassign $cost cost_linear cost_square

# Distance at which the island's cost takes the slack's share
proc reach {slack} {
    global cost_linear cost_square slack_share
    set budget [expr {$slack_share * $slack}]
    if {$budget <= 0} {
        return 0.0
    }
    if {$cost_square == 0} {
        return [expr {$budget / $cost_linear}]
    }
    return [expr {(sqrt($cost_linear ** 2 + 4.0 * $cost_square * $budget) - $cost_linear) / (2.0 * $cost_square)}]
}

# ============================================================================
# Libraries and database
# ============================================================================
set without_condition [read_libraries $libraries $out_dir]
if {$without_condition ne ""} {
    result 0 inputs "$without_condition holds no ICG condition to drop"
    finish
}
if {$level eq "top"} {
    read_liberty $lane_lib
}
set_cmd_units -time ps

if {[catch {read_db $odb} message]} {
    result 0 database "read_db stopped: $message"
    finish
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

check_link

# ============================================================================
# Spare list
# ============================================================================
# One line a spare: instance, master, x and y um, orientation, clock port.
# The island's name is the instance's less its cell suffix.
set island_suffix {^(.+)_(ff_\d+|ao22_\d+|inv_\d+|nand2_\d+|nor2_\d+|aoi22_\d+|xor2_\d+|tie_hi|tie_lo|buf)$}
set spare_names {}
set island_cells {}
set unparsed {}
set mismatched {}
set input [open $spares]
set line_number 0
while {[gets $input line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[catch {llength $line} fields] || $fields != 6} {
        lappend unparsed "line $line_number"
        continue
    }
    lassign $line name master_name x y orient port
    set master [[ord::get_db] findMaster $master_name]
    if {![regexp $island_suffix $name -> island] || $master eq "NULL" ||
        ![string is double -strict $x] || ![string is double -strict $y]} {
        lappend unparsed "line $line_number"
        continue
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    dict lappend island_cells $island [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    dict set spare_names $name 1

    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend mismatched "$name (not in the database)"
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master_name ||
        abs($inst_x / double($dbu) - $x) > 0.0005 || abs($inst_y / double($dbu) - $y) > 0.0005} {
        lappend mismatched "$name (database [[$inst getMaster] getName] at [format {%.3f %.3f} \
            [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}]])"
    }
}
close $input

set island_names [lsort -dictionary [dict keys $island_cells]]
set island_x {}
set island_y {}
foreach island $island_names {
    set centres [dict get $island_cells $island]
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    lappend island_x [expr {$sum_x / [llength $centres]}]
    lappend island_y [expr {$sum_y / [llength $centres]}]
}
set output [open $out_dir/islands_$level.tsv w]
puts $output [join {island cells x_um y_um} \t]
foreach island $island_names centre_x $island_x centre_y $island_y {
    puts $output [format "%s\t%d\t%.3f\t%.3f" $island [llength [dict get $island_cells $island]] $centre_x $centre_y]
}
close $output

set list_ok [expr {[llength $island_names] && ![llength $unparsed] && ![llength $mismatched]}]
if {![llength $island_names]} {
    set detail "no spare listed in $spares"
} elseif {[llength $unparsed]} {
    set detail "[llength $unparsed] unparsed lines: [join [lrange $unparsed 0 4] {, }]"
} elseif {[llength $mismatched]} {
    set detail "[llength $mismatched] spares not as listed: [join [lrange $mismatched 0 2] {, }]"
} else {
    set detail "[dict size $spare_names] spares in [llength $island_names] islands, each as listed in the database"
}
result $list_ok "spare list" $detail
if {![llength $island_names]} {
    finish
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
if {[catch {captured {read_parasitics $spef}} spef_log]} {
    result 0 parasitics "read_spef stopped: $spef_log"
    finish
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    result 0 constraints "read_sdc stopped: $message"
    finish
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Each cell's reach follows its slack at this grade's period
puts [format "NOTE %-*s core_clk %.0f ps" $item_width "period" [get_property [get_clocks core_clk] period]]

# Read again after the SDC, as sign-off does, so that the mean clock
# arrival that the SDC asked for does not keep the first reduced models.
if {[catch {captured {read_parasitics $spef}} message]} {
    result 0 parasitics "read_spef stopped on the second read: $message"
    finish
}

set spef_messages [open $out_dir/read_spef.log w]
puts -nonewline $spef_messages $spef_log
close $spef_messages

# Each spare tie net bears the name of its island's TIELO cell, so the
# reader takes the net's inner nodes (net:index) for pins of that cell and
# drops them. The net carries a constant, so those nodes are counted aside.
set strangers 0
set tie_nodes 0
foreach line [split $spef_log \n] {
    if {![regexp {^(Warning|\[WARNING STA-\d+\]).* not found} $line]} {
        continue
    }
    if {[regexp {pin (\S+):\d+ not found} $line -> owner] && [string match *_tie_lo $owner] &&
        [dict exists $spare_names $owner]} {
        incr tie_nodes
    } else {
        incr strangers
    }
}
set drivers [unannotated_drivers]
if {$drivers eq ""} {
    result 0 parasitics "report_parasitic_annotation gave no count"
} else {
    lassign $drivers bare ties unloaded
    result [expr {![llength $bare] && !$strangers}] parasitics \
        [format "%d loaded drivers without parasitics%s, %d SPEF names not in the netlist, %d tie cells, %d unloaded drivers and %d tie-net nodes aside" \
            [llength $bare] [expr {[llength $bare] ? " ([join [lrange $bare 0 2] {, }])" : ""}] \
            $strangers $ties $unloaded $tie_nodes][expr {[regexp -line {message limit \(\d+\) reached} $spef_log] ? \
            ", warnings cut off at the reader's limit" : ""}]
}

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

# ============================================================================
# Cells
# ============================================================================
# Spares, macros, taps and fill are no candidates. A cell whose every
# output is a clock pin belongs to the clock tree.
set cells {}
set macro_boxes {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [get_full_name $inst]
    if {[[$db_inst getMaster] isBlock]} {
        lappend macro_boxes [$db_inst getBBox]
        continue
    }
    if {[$inst liberty_cell] eq "NULL" || [dict exists $spare_names [$db_inst getName]] ||
        [string match spare_* [$db_inst getName]]} {
        continue
    }
    set data_pins {}
    set outputs 0
    set clock_outputs 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set clock [sta::is_clock $pin]
        if {[$pin is_driver]} {
            incr outputs
            incr clock_outputs $clock
        }
        if {!$clock} {
            lappend data_pins $pin
        }
    }
    $pins finish
    set box [$db_inst getBBox]
    dict set cells $name [dict create inst $inst master [[$db_inst getMaster] getName] \
        x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        tree [expr {$outputs > 0 && $clock_outputs == $outputs}] pins $data_pins]
}
result [expr {[dict size $cells] > 0}] cells "[dict size $cells] cells outside the spares and macros"
if {![dict size $cells]} {
    finish
}

# Least setup slack over the cell's data pins, in ps, or an empty string
# where no timed path passes the cell
proc least_slack {pins} {
    set least ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} {
            continue
        }
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

proc record_slack {key} {
    global cells
    dict for {name cell} $cells {
        dict set cells $name $key [least_slack [dict get $cell pins]]
    }
}

# Distances from (x, y) to every island centre, ascending, as {distance index}
proc island_distances {x y} {
    global island_x island_y
    set distances {}
    set index 0
    foreach centre_x $island_x centre_y $island_y {
        lappend distances [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $index]
        incr index
    }
    return [lsort -real -index 0 $distances]
}

proc first_items {items} {
    return [join [lrange $items 0 2] {, }]
}

# ============================================================================
# Lane
# ============================================================================
if {$level eq "lane"} {
    # SRAM row
    if {![llength $macro_boxes]} {
        result 0 "sram row" "no SRAM macro in the database, so no row to tell the cells apart"
        finish
    }
    set row_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box yMax] / double($dbu)}}]]

    # Slack over every path, then with the excluded paths set aside
    record_slack slack_all

    set resolve_registers {}
    foreach register [all_registers -cells] {
        if {[string match {g_ink\[[0-3]\].u_resolve.*} [get_full_name $register]]} {
            lappend resolve_registers $register
        }
    }
    set scan_outputs [get_ports -quiet {scan_out[*]}]
    result [expr {[llength $resolve_registers] && [llength $scan_outputs]}] "excluded paths" \
        "[llength $resolve_registers] resolve registers and [llength $scan_outputs] scan outputs set aside as endpoints"
    if {![llength $resolve_registers] || ![llength $scan_outputs]} {
        finish
    }
    set_false_path -setup -to $resolve_registers
    set_false_path -setup -to $scan_outputs
    record_slack slack

    # Every cell against the islands
    set rows {}
    set near_count 0
    set near_worst {}
    set near_failing {}
    set reach_count [dict create above 0 beside 0]
    set reach_least [dict create above {} beside {}]
    set reach_failing [dict create above {} beside {}]
    set beside_count 0
    set beside_farthest {}
    set beside_untimed {}
    set excluded_only 0
    set untimed 0
    set tree_count 0
    set slack_least {}
    dict for {name cell} $cells {
        dict with cell {}
        set region [expr {$y > $row_top ? "above" : "beside"}]
        set distances [island_distances $x $y]
        set nearest [lindex $distances 0 0]
        set fourth [lindex $distances [expr {$islands_needed - 1}] 0]
        set reach_um ""
        set margin ""
        incr tree_count $tree

        if {$region eq "above" && !$tree} {
            incr near_count
            if {![llength $near_worst] || $nearest > [lindex $near_worst 0]} {
                set near_worst [list $nearest $name]
            }
            if {$nearest > $near_limit} {
                lappend near_failing [list $nearest $name]
            }
        }
        if {$region eq "beside" && !$tree} {
            incr beside_count
            if {![llength $beside_farthest] || $nearest > [lindex $beside_farthest 0]} {
                set beside_farthest [list $nearest $name]
            }
        }

        if {$slack eq ""} {
            if {$slack_all ne ""} {
                incr excluded_only
            } else {
                incr untimed
            }
            if {$region eq "beside" && !$tree} {
                lappend beside_untimed $name
            }
        } else {
            set reach_um [reach $slack]
            set margin [expr {$reach_um - $fourth}]
            dict incr reach_count $region
            if {![llength [dict get $reach_least $region]] || $margin < [lindex [dict get $reach_least $region] 0]} {
                dict set reach_least $region [list $margin $name $slack $reach_um]
            }
            if {$margin < 0} {
                dict lappend reach_failing $region [list $margin $name $slack]
            }
            if {![llength $slack_least] || $slack < [lindex $slack_least 0]} {
                set slack_least [list $slack $name]
            }
        }
        lappend rows [list $name $master $x $y $region $tree $slack_all $slack $reach_um \
            $nearest [lindex $island_names [lindex $distances 0 1]] $fourth $margin]
    }

    # Nearest island above the SRAM row
    set near_failing [lsort -real -decreasing -index 0 $near_failing]
    if {!$near_count} {
        result 0 "near island" "no cell outside the clock tree above the SRAM row (top edge [um $row_top] um)"
    } elseif {[llength $near_failing]} {
        result 0 "near island" [format "%d of %d cells above the SRAM row farther than %.0f um from an island, worst %s" \
            [llength $near_failing] $near_count $near_limit \
            [first_items [lmap item $near_failing {format "%s at %.2f um" [lindex $item 1] [lindex $item 0]}]]]
    } else {
        lassign $near_worst distance name
        result 1 "near island" [format "%d cells above the SRAM row outside the clock tree, nearest island at most %.2f um (%s), least margin %.2f um" \
            $near_count $distance $name [expr {$near_limit - $distance}]]
    }

    # Four islands within reach
    foreach region {above beside} item {"reach above row" "reach beside srams"} place {"above the SRAM row" "beside the SRAMs"} {
        set count [dict get $reach_count $region]
        set failing [lsort -real -index 0 [dict get $reach_failing $region]]
        if {!$count} {
            result 0 $item "no timed cell $place"
        } elseif {[llength $failing]} {
            result 0 $item [format "%d of %d timed cells %s without %d islands within reach, worst %s" \
                [llength $failing] $count $place $islands_needed \
                [first_items [lmap entry $failing {format "%s margin %.1f um at %.1f ps" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}]]]
        } else {
            lassign [dict get $reach_least $region] margin name slack reach_um
            result 1 $item [format "%d timed cells %s, each with %d islands within reach, least margin %.1f um (%s, %.1f ps, reach %.1f um)" \
                $count $place $islands_needed $margin $name $slack $reach_um]
        }
    }

    # Stated exclusion: cells beside the SRAMs need no island within
    # 12 um, because each one must have four within its reach instead. A
    # cell there that no timed path passes has neither rule to hold it.
    if {!$beside_count} {
        result 0 "sram row nearest" "no cell outside the clock tree beside the SRAMs (below [um $row_top] um)"
    } else {
        lassign $beside_farthest distance name
        if {[llength $beside_untimed]} {
            result 0 "sram row nearest" [format "%d of %d cells beside the SRAMs outside the clock tree untimed (%s), nearest island at most %.1f um (%s)" \
                [llength $beside_untimed] $beside_count [first_items $beside_untimed] $distance $name]
        } else {
            result 1 "sram row nearest" [format "%d cells beside the SRAMs outside the clock tree, each one timed, nearest island at most %.1f um (%s)" \
                $beside_count $distance $name]
        }
    }

    puts [format "NOTE %-*s %d cells only on resolve-register or scan-out paths, %d on no timed path, %d in the clock tree" \
        $item_width "untimed cells" $excluded_only $untimed $tree_count]
    if {[llength $slack_least]} {
        puts [format "NOTE %-*s %.1f ps (%s), worst setup slack of the session %.1f ps" \
            $item_width "least slack" {*}$slack_least $worst_setup]
    }

    set report $out_dir/spare_reach_lane.tsv
    set output [open $report w]
    puts $output [join {cell master x_um y_um region clock_tree slack_all_ps slack_ps reach_um
        nearest_um nearest_island fourth_um margin_um} \t]
    foreach row [lsort -index 0 $rows] {
        puts $output [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer $value] ? [format %.2f $value] : $value}}] \t]
    }
    close $output
    puts "table in $report"
}

# ============================================================================
# Top
# ============================================================================
if {$level eq "top"} {
    record_slack slack

    # Spare flip-flops and their clocks
    set spare_flops {}
    dict for {name flag} $spare_names {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
            continue
        }
        set db_inst [$block findInst $name]
        set box [$db_inst getBBox]
        foreach clock [get_property $pin clocks] {
            dict lappend spare_flops [get_name $clock] [list $name \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }

    set rows {}
    set own_count 0
    set own_least {}
    set own_failing {}
    set untimed 0
    set flop_count 0
    set flop_least {}
    set flop_failing {}
    set flop_untimed 0
    set registers [dict create]
    foreach register [all_registers -edge_triggered -cells] {
        dict set registers [get_full_name $register] 1
    }
    dict for {name cell} $cells {
        dict with cell {}
        set distances [island_distances $x $y]
        set nearest [lindex $distances 0 0]
        set reach_um [expr {$slack eq "" ? "" : [reach $slack]}]
        set margin ""
        if {$slack eq ""} {
            incr untimed
        } else {
            incr own_count
            set margin [expr {$reach_um - $nearest}]
            if {![llength $own_least] || $margin < [lindex $own_least 0]} {
                set own_least [list $margin $name $slack $reach_um]
            }
            if {$margin < 0} {
                lappend own_failing [list $margin $name $slack]
            }
        }

        set clock_name ""
        set spare ""
        set spare_distance ""
        set flop_margin ""
        if {[dict exists $registers $name]} {
            incr flop_count
            set clocks [lmap clock [get_property [get_pins -quiet $name/CLK] clocks] {get_name $clock}]
            set clock_name [join $clocks ,]
            foreach clock $clocks {
                if {![dict exists $spare_flops $clock]} {
                    continue
                }
                foreach flop [dict get $spare_flops $clock] {
                    lassign $flop flop_name flop_x flop_y
                    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                    if {$spare_distance eq "" || $distance < $spare_distance} {
                        set spare_distance $distance
                        set spare $flop_name
                    }
                }
            }
            if {$spare eq ""} {
                lappend flop_failing [list -1e9 $name "no spare flip-flop on [expr {$clock_name eq {} ? {its clock} : $clock_name}]"]
            } elseif {$slack eq ""} {
                incr flop_untimed
            } else {
                set flop_margin [expr {$reach_um - $spare_distance}]
                if {![llength $flop_least] || $flop_margin < [lindex $flop_least 0]} {
                    set flop_least [list $flop_margin $name $slack $reach_um $spare]
                }
                if {$flop_margin < 0} {
                    lappend flop_failing [list $flop_margin $name [format "margin %.1f um at %.1f ps" $flop_margin $slack]]
                }
            }
        }
        lappend rows [list $name $master $x $y $tree $slack $reach_um $nearest \
            [lindex $island_names [lindex $distances 0 1]] $margin $clock_name $spare $spare_distance $flop_margin]
    }

    # Own cells
    set own_failing [lsort -real -index 0 $own_failing]
    if {!$own_count} {
        result 0 "own cell reach" "no timed own cell"
    } elseif {[llength $own_failing]} {
        result 0 "own cell reach" [format "%d of %d timed own cells without an island within reach, worst %s" \
            [llength $own_failing] $own_count \
            [first_items [lmap entry $own_failing {format "%s margin %.1f um at %.1f ps" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}]]]
    } else {
        lassign $own_least margin name slack reach_um
        result 1 "own cell reach" [format "%d timed own cells, each with an island within reach, least margin %.1f um (%s, %.1f ps, reach %.1f um)" \
            $own_count $margin $name $slack $reach_um]
    }

    # Flip-flops
    set flop_failing [lsort -real -index 0 $flop_failing]
    if {!$flop_count} {
        result 0 "flop spare reach" "no own flip-flop"
    } elseif {[llength $flop_failing]} {
        result 0 "flop spare reach" [format "%d of %d flip-flops without a spare flip-flop of their clock within reach, worst %s" \
            [llength $flop_failing] $flop_count \
            [first_items [lmap entry $flop_failing {format "%s %s" [lindex $entry 1] [lindex $entry 2]}]]]
    } else {
        lassign $flop_least margin name slack reach_um spare
        result 1 "flop spare reach" [format "%d flip-flops, each with a spare flip-flop of its clock within reach, least margin %.1f um (%s, %.1f ps, %s)%s" \
            $flop_count $margin $name $slack $spare \
            [expr {$flop_untimed ? ", $flop_untimed untimed" : ""}]]
    }

    puts [format "NOTE %-*s %d own cells on no timed path, %d spare flip-flops on %s" \
        $item_width "untimed cells" $untimed [llength [concat {*}[dict values $spare_flops]]] \
        [join [lmap clock [lsort [dict keys $spare_flops]] {format "%s %d" $clock [llength [dict get $spare_flops $clock]]}] {, }]]
    puts [format "NOTE %-*s worst setup slack of the session %.1f ps" $item_width "least slack" $worst_setup]

    set report $out_dir/spare_reach_top.tsv
    set output [open $report w]
    puts $output [join {cell master x_um y_um clock_tree slack_ps reach_um nearest_um nearest_island margin_um
        clock spare_flop spare_flop_um flop_margin_um} \t]
    foreach row [lsort -index 0 $rows] {
        puts $output [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer $value] ? [format %.2f $value] : $value}}] \t]
    }
    close $output
    puts "table in $report"
}

finish
