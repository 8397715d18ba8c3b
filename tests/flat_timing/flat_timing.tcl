# ============================================================================
# flat_timing.tcl : grapnel_edh timed flat through every lane
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out_dir    $::env(FLAT_OUT)
set lanes      $::env(FLAT_LANES)
set session    "flat timing $mode $corner"
set item_width 24
file mkdir $out_dir
source [file join [file dirname [info script]] .. common timing_session.tcl]

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Inputs
# ============================================================================
set sdc $::env(FLAT_SDC)
set missing [missing_files [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $sdc]]
set top_spef  $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set with_spef [expr {$top_spef ne "" || $lane_spef ne ""}]
if {$with_spef} {
    foreach file [list $top_spef $lane_spef] {
        if {$file eq "" || ![file isfile $file]} {
            lappend missing [expr {$file eq "" ? "one of TOP_SPEF and LANE_SPEF" : $file}]
        }
    }
}
result [expr {![llength $missing]}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, SDC and parasitics at hand"}]
if {[llength $missing]} {
    finish
}

# ============================================================================
# Libraries
# ============================================================================
set without_condition [read_libraries [liberty_files $corner] $out_dir]
if {$without_condition ne ""} {
    error "$without_condition: no ICG condition found to drop"
}

# ============================================================================
# Netlists
# ============================================================================
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design grapnel_edh

check_link

set lane_insts {}
foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] eq "edh_lane" && [get_property $inst is_hierarchical]} {
        lappend lane_insts [get_full_name $inst]
    }
}
result [expr {[llength $lane_insts] == $lanes}] lanes \
    "[llength $lane_insts] edh_lane instances linked from the lane netlist (expected $lanes)"

# ============================================================================
# Parasitics
# ============================================================================
if {$with_spef} {
    if {[catch {
        read_parasitics $top_spef
        foreach inst $lane_insts {
            read_parasitics $lane_spef -path $inst
        }
    } message]} {
        result 0 parasitics "read_spef stopped: $message"
        finish
    }
    set drivers [unannotated_drivers]
    if {$drivers eq ""} {
        result 0 parasitics "report_parasitic_annotation gave no count"
    } else {
        lassign $drivers bare ties unloaded
        result [expr {![llength $bare]}] parasitics \
            [format "%d loaded drivers without parasitics%s, %d tie cells and %d unloaded outputs aside, %d lane copies" \
                [llength $bare] [expr {[llength $bare] ? " ([join [lrange $bare 0 2] {, }])" : ""}] \
                $ties $unloaded [llength $lane_insts]]
    }
} elseif {[info exists ::env(ALLOW_NO_SPEF)] && $::env(ALLOW_NO_SPEF) eq "1"} {
    puts "NOTE this run has no parasitics: every net is timed with its pin loads alone"
} else {
    result 0 parasitics "no SPEF given, so the run has no parasitics (ALLOW_NO_SPEF=1 for development only)"
}

# ============================================================================
# Constraints
# ============================================================================
# The top's SDC names no SRAM, so the typical-only SRAM view gets its 10%
# here. A lib-cell derate outranks the SDC's global one whatever the order.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set unchecked [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
set first_lines [lrange [split [string trim $unchecked] \n] 0 5]
result [expr {[string trim $unchecked] eq ""}] constrained \
    [expr {[string trim $unchecked] eq "" ? "every register clocked and every endpoint constrained" \
                                         : [join $first_lines { }]}]

# ============================================================================
# Slack
# ============================================================================
set report $out_dir/${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report

foreach {side check} {max setup min hold} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    result [expr {$wns >= 0}] $check "WNS [ps $wns] ps, TNS [ps $tns] ps"
}

# ============================================================================
# Port registers
# ============================================================================
# Clock arrival at the first register behind each stream input and the last
# register ahead of each stream output, midway between early and late, and
# the mean over every register of the clock. The targets check judges them.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*(clock prop)*" [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set port_registers {}
foreach pin [get_fanout -flat -endpoints_only -from [get_ports {s_tvalid* s_tdata* s_tlast* s_tuser* m_tready*}]] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $inst]} {
        dict set port_registers $inst input
    }
}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports {s_tready* m_tvalid* m_tdata* m_tlast* m_tuser*}]] {
    if {[get_cells -quiet -of_objects $pin] eq ""} {
        continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $inst]} {
        dict set port_registers $inst output
    }
}

set period [get_property [get_clocks core_clk] period]
set mean   [mean_clock_arrival core_clk]
set table  $out_dir/${mode}_${corner}_port_clock.tsv
set output [open $table w]
puts $output [join {mode corner clock period_ps mean_ps register direction arrival_ps} \t]
dict for {inst direction} $port_registers {
    set arrival [clock_arrival [dict get $clock_pins $inst]]
    puts $output [join [list $mode $corner core_clk [format %.1f $period] [format %.1f $mean] $inst $direction \
        [expr {$arrival eq "" ? "none" : [format %.1f $arrival]}]] \t]
}
close $output
result [expr {[dict size $port_registers] > 0}] "port registers" \
    "[dict size $port_registers] on the streams, mean core_clk arrival [format %.1f $mean] ps, in $table"

finish
