# ============================================================================
# path_groups.tcl : worst slack of each path group, one level and corner
# ============================================================================

set level      $::env(GROUPS_LEVEL)
set corner     $::env(GROUPS_CORNER)
set out_dir    $::env(GROUPS_OUT)
set session    "path groups $level $corner"
set item_width 20
file mkdir $out_dir
source [file join [file dirname [info script]] .. common timing_session.tcl]
source [file join [file dirname [info script]] groups.tcl]

# ============================================================================
# Inputs
# ============================================================================
set sdc       $::env(GROUPS_SDC)
set lane_spef $::env(LANE_SPEF)
set netlists  [list $::env(LANE_NETLIST)]
set spefs     [list $lane_spef]
if {$level eq "grapnel_edh"} {
    set top_spef $::env(TOP_SPEF)
    set netlists [linsert $netlists 0 $::env(TOP_NETLIST)]
    lappend spefs $top_spef
}

set libraries [liberty_files $corner]
set missing   [missing_files [concat $netlists $spefs [list $sdc] $libraries]]
result [expr {![llength $missing]}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, $corner parasitics, SDC and Liberty at hand"}]
if {[llength $missing]} {
    finish
}

# ============================================================================
# Libraries and netlists
# ============================================================================
set without_condition [read_libraries $libraries $out_dir]
if {$without_condition ne ""} {
    result 0 inputs "$without_condition holds no ICG condition to drop"
    finish
}
set_cmd_units -time ps

foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level

check_link

# ============================================================================
# Parasitics and constraints
# ============================================================================
# Each level is loaded in the order of its own timing script: the lane as
# the resolve-loop check loads it, the top as the flat timing does.
set strangers 0
if {$level eq "edh_lane"} {
    if {[catch {captured {read_parasitics $lane_spef}} spef_log]} {
        result 0 parasitics "read_spef stopped: $spef_log"
        finish
    }
    set strangers [regexp -all -line {^Warning.* not found} $spef_log]

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    # Read again after the SDC, as the resolve-loop check does
    if {[catch {captured {read_parasitics $lane_spef}} message]} {
        result 0 parasitics "read_spef stopped on the second read: $message"
        finish
    }
    set copies 1
} else {
    set lane_insts {}
    foreach inst [get_cells -quiet *] {
        if {[get_property $inst ref_name] eq "edh_lane" && [get_property $inst is_hierarchical]} {
            lappend lane_insts [get_full_name $inst]
        }
    }
    set lanes $::env(GROUPS_LANES)
    result [expr {[llength $lane_insts] == $lanes}] lanes \
        "[llength $lane_insts] edh_lane instances linked from the lane netlist (expected $lanes)"

    if {[catch {
        read_parasitics $top_spef
        foreach inst $lane_insts {
            read_parasitics $lane_spef -path $inst
        }
    } message]} {
        result 0 parasitics "read_spef stopped: $message"
        finish
    }

    # The top's SDC names no SRAM, so the typical-only SRAM view gets its
    # 10% here, as in the flat timing.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set copies [llength $lane_insts]
}

set drivers [unannotated_drivers]
if {$drivers eq ""} {
    result 0 parasitics "report_parasitic_annotation gave no count"
} else {
    lassign $drivers bare ties unloaded
    result [expr {![llength $bare] && !$strangers}] parasitics \
        [format "%d loaded drivers without parasitics%s, %d SPEF names not in the netlist, %d tie cells and %d unloaded drivers aside, %d lane copies" \
            [llength $bare] [expr {[llength $bare] ? " ([join [lrange $bare 0 2] {, }])" : ""}] \
            $strangers $ties $unloaded $copies]
}

set period [get_property [get_clocks core_clk] period]
puts [format "NOTE core_clk period %.0f ps" $period]

# ============================================================================
# Groups
# ============================================================================
# A group fails only where it matches no path. Its slack is reported, not
# judged, because sign-off judges slack.
proc matching {objects pattern} {
    if {$pattern eq ""} {
        return $objects
    }
    set found {}
    foreach object $objects {
        if {[regexp -- $pattern [get_full_name $object]]} {
            lappend found $object
        }
    }
    return $found
}

# Cell stages, the cell and wire delay, and the largest cell arc of a path
proc anatomy {path} {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set previous_pin ""
    set previous_time $launch
    set stages 0
    set cell_delay 0.0
    set wire_delay 0.0
    set largest {0.0 none}
    foreach point $points {
        set pin  [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous_pin ne ""} {
            set delay [expr {$time - $previous_time}]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                incr stages
                set cell_delay [expr {$cell_delay + $delay}]
                if {$delay > [lindex $largest 0]} {
                    set largest [list $delay "[get_property [get_cells -of_objects $pin] ref_name] [get_full_name $pin]"]
                }
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
            }
        }
        set previous_pin  $pin
        set previous_time $time
    }
    return [list $launch [expr {$previous_time - $launch}] $stages $cell_delay $wire_delay {*}$largest]
}

set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side  [expr {$check eq "hold" ? "min" : "max"}]
set starts [concat [all_registers -clock_pins] [all_inputs]]
set ends   [sta::endpoints]

set report $out_dir/${level}_${corner}_paths.rpt
set table  $out_dir/${level}_${corner}.tsv
close [open $report w]
set output [open $table w]
puts $output [join {level corner check group slack_ps start end launch_ps data_ps stages cell_ps wire_ps largest_ps largest_arc} \t]

dict for {name group} $path_groups {
    if {[dict get $group level] ne $level} {
        continue
    }
    set worst ""
    set empty {}
    foreach row [dict get $group rows] {
        lassign $row start_pattern end_pattern own_pattern
        set from [matching $starts $start_pattern]
        set to   [matching $ends $end_pattern]
        if {$own_pattern ne "" && [llength $to]} {
            set reached {}
            foreach path [find_timing_paths -path_delay max -from [matching $starts $own_pattern] -to $to \
                              -group_path_count 100000 -endpoint_path_count 1] {
                dict set reached [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
            }
            set to [dict values $reached]
        }
        if {![llength $from] || ![llength $to]} {
            lappend empty "[llength $from] starts and [llength $to] ends for {$start_pattern} -> {$end_pattern}"
            continue
        }

        set limits {}
        if {$start_pattern ne ""} {
            lappend limits -from $from
        }
        if {$end_pattern ne "" || $own_pattern ne ""} {
            lappend limits -to $to
        }
        set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$limits]
        if {![llength $paths]} {
            lappend empty "no constrained path for {$start_pattern} -> {$end_pattern}"
            continue
        }

        # The next search frees these paths, so their figures are taken now
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_property $path startpoint] [get_property $path endpoint] {*}[anatomy $path]]
            }
        }
    }

    if {[llength $empty] || $worst eq ""} {
        result 0 "group $name" [join $empty {; }]
        continue
    }

    lassign $worst slack start_pin end_pin launch data stages cell_delay wire_delay largest largest_arc
    set start [get_full_name $start_pin]
    set end   [get_full_name $end_pin]
    puts $output [join [list $level $corner $check $name [format %.1f $slack] $start $end \
        [format %.1f $launch] [format %.1f $data] $stages [format %.1f $cell_delay] [format %.1f $wire_delay] \
        [format %.1f $largest] $largest_arc] \t]
    puts [format "SLACK %-*s %s %.1f ps, %s -> %s, %d stages" $item_width "group $name" $check $slack $start $end $stages]

    set rpt [open $report a]
    puts $rpt "Group $name, worst $check path at $corner"
    close $rpt
    report_checks -path_delay $side -from $start_pin -to $end_pin \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
close $output
puts "report in $report"

finish
