# ============================================================================
# lane_loops.tcl : resolve-loop setup slack of the final lane
# ============================================================================

set out_dir    $::env(LOOPS_DIR)
set session    "lane loops"
set item_width 14
file mkdir $out_dir
source [file join [file dirname [info script]] .. common timing_session.tcl]

# ============================================================================
# Inputs
# ============================================================================
set netlist $::env(LANE_NETLIST)
set spef    $::env(LANE_SPEF_SS)
set sdc     $::env(LOOPS_SDC)

set libraries [liberty_files SS]
set missing   [missing_files [concat [list $netlist $spef $sdc] $libraries]]
result [expr {![llength $missing]}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlist, SS parasitics, SDC and SS Liberty at hand"}]
if {[llength $missing]} {
    finish
}

# ============================================================================
# Libraries
# ============================================================================
set without_condition [read_libraries $libraries $out_dir]
if {$without_condition ne ""} {
    result 0 inputs "$without_condition holds no ICG condition to drop"
    finish
}
set_cmd_units -time ps

# ============================================================================
# Netlist
# ============================================================================
read_verilog $netlist
link_design edh_lane

check_link

# ============================================================================
# Parasitics and constraints
# ============================================================================
if {[catch {captured {read_parasitics $spef}} spef_log]} {
    result 0 parasitics "read_spef stopped: $spef_log"
    finish
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read again after the SDC, as sign-off does. Once the SDC has asked for the
# mean clock arrival, the timer keeps each net's reduced model, which a
# later change of load does not reach.
if {[catch {captured {read_parasitics $spef}} message]} {
    result 0 parasitics "read_spef stopped on the second read: $message"
    finish
}

# A name in the SPEF that the netlist lacks is a mismatch. Input ports and
# SRAM outputs that drive no load are left aside, and so are tie cells.
set strangers [regexp -all -line {^Warning.* not found} $spef_log]
set drivers [unannotated_drivers]
if {$drivers eq ""} {
    result 0 parasitics "report_parasitic_annotation gave no count"
} else {
    lassign $drivers bare ties unloaded
    result [expr {![llength $bare] && !$strangers}] parasitics \
        [format "%d loaded drivers without parasitics%s, %d SPEF names not in the netlist, %d tie cells and %d unloaded drivers aside" \
            [llength $bare] [expr {[llength $bare] ? " ([join [lrange $bare 0 2] {, }])" : ""}] \
            $strangers $ties $unloaded]
}

# ============================================================================
# Resolve loops
# ============================================================================
# Every register of the ink's resolve unit starts a loop path, the
# candidates included, because the resolve cycle selects among them. Only D
# ends one. SI carries the scan chain, which also links registers of one
# ink, and its paths are no loop paths.
#
# An endpoint's slack is then taken over every path into it. The previous
# ink's registered level selects the candidates in the same cycle, and its
# paths into the loop are often the worst.
proc worst_paths {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set name [get_full_name $pin]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [get_full_name [get_property $path startpoint]] $pin]
        }
    }
    return $worst
}

set rows {}
foreach index {0 1 2 3} ink {K C M Y} {
    set registers {}
    set data_pins {}
    foreach cell [all_registers -cells] {
        if {[string match "g_ink\\\[$index\\\].u_resolve.*" [get_full_name $cell]]} {
            lappend registers $cell
            set pin [get_pins -quiet [get_full_name $cell]/D]
            if {$pin ne ""} {
                lappend data_pins $pin
            }
        }
    }
    if {![llength $registers] || ![llength $data_pins]} {
        result 0 "endpoints $ink" "no register with a D pin under g_ink\[$index\].u_resolve"
        continue
    }

    set own [worst_paths -from $registers -to $data_pins]
    set count [dict size $own]
    result [expr {$count > 0}] "endpoints $ink" \
        "$count loop endpoints among [llength $registers] resolve registers"
    if {!$count} {
        continue
    }
    set endpoints [lmap entry [dict values $own] {lindex $entry 2}]
    set endpoint_pins($ink) $endpoints
    set any [worst_paths -to $endpoints]

    set failing 0
    set least ""
    set ink_rows {}
    dict for {endpoint entry} $own {
        set own_slack [lindex $entry 0]
        lassign [expr {[dict exists $any $endpoint] ? [dict get $any $endpoint] : $entry}] slack startpoint
        lappend ink_rows [list $ink $endpoint $slack $own_slack $startpoint]
        if {$slack <= 0 || $own_slack <= 0} {
            incr failing
        }
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $startpoint $endpoint]
        }
    }
    lappend rows {*}[lsort -index 2 -real $ink_rows]

    lassign $least slack startpoint endpoint
    result [expr {!$failing}] "setup $ink" \
        [format "%d of %d endpoints not positive, worst %.1f ps, %s -> %s" \
            $failing $count $slack $startpoint $endpoint]
}

# ============================================================================
# Report
# ============================================================================
set report $out_dir/lane_loops.rpt
set output [open $report w]
puts $output "Resolve-loop endpoints of edh_lane, setup at SS with OCV"
puts $output ""
puts $output "netlist      $netlist"
puts $output "parasitics   $spef"
puts $output "constraints  $sdc"
puts $output ""
puts $output "slack is the endpoint's worst over every path, and own the worst over"
puts $output "the paths from the ink's own resolve registers."
puts $output ""
puts $output [format "%-4s %-48s %9s %9s  %s" ink endpoint "slack ps" "own ps" startpoint]
foreach row $rows {
    lassign $row ink endpoint slack own_slack startpoint
    puts $output [format "%-4s %-48s %9.1f %9.1f  %s" $ink $endpoint $slack $own_slack $startpoint]
}
puts $output ""
close $output

foreach ink {K C M Y} {
    if {[info exists endpoint_pins($ink)]} {
        report_checks -to $endpoint_pins($ink) -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}
puts "report in $report"

finish
