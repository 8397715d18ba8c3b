# ============================================================================
# flat_timing.tcl : grapnel_edh timed flat through every lane
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set lanes   $::env(FLAT_LANES)
set passed  0
set failed  0
file mkdir $out_dir

proc result {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-24s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL %-24s %s" $item $detail]
    }
}

proc finish {} {
    global passed failed mode corner
    puts "flat timing $mode $corner: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc captured {script} {
    sta::redirect_string_begin
    uplevel 1 $script
    return [sta::redirect_string_end]
}

# Sign-off writes a flat layout's SPEF with '|' as its divider where names
# hold a slash, so each file is read with its own divider.
proc read_parasitics {file args} {
    set input [open $file]
    set divider /
    while {[gets $input line] >= 0 && ![string match "*D_NET*" $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $input
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Inputs
# ============================================================================
set sdc $::env(FLAT_SDC)
set missing {}
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $sdc] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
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
# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1,
# which leaves every gated register untimed in the shift mode. The SEQ
# Liberty is therefore read from a copy without the condition on the
# gate's arcs.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    set seq_name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set input [open $lib_dir/$seq_name]
    set text [read $input]
    close $input
    set dropped [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
    if {!$dropped} {
        error "$seq_name: no ICG condition found to drop"
    }
    set output [open $out_dir/$seq_name w]
    puts -nonewline $output $text
    close $output
    read_liberty $out_dir/$seq_name
}
read_liberty $lib_dir/fakeram_256x64.lib

# ============================================================================
# Netlists
# ============================================================================
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design grapnel_edh

# Tap and filler cells have no Liberty view and no pins. A cell that has
# pins but no view is a module or cell that did not link.
set leaf_count 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
    incr leaf_count
    if {[$inst liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$inst pin_iterator]
    set has_pins [$pins has_next]
    $pins finish
    if {$has_pins} {
        lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
    }
}
result [expr {![llength $unlinked]}] link \
    [expr {[llength $unlinked] ? "[llength $unlinked] unlinked: [join [lrange $unlinked 0 4] {, }]" \
                               : "$leaf_count leaf cells, every one with a view or without pins"}]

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
    # Tie cells and SRAM outputs that drive no load are left aside. A tie
    # cell that feeds several lane ports is split over both SPEF files, and
    # OpenSTA reports it as partially annotated.
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    set counts [regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation]
    set ties 0
    set unloaded 0
    set bare {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        set cell [expr {$pin eq "NULL" ? "NULL" : [[$pin instance] liberty_cell]}]
        if {$cell ne "NULL" && [string match TIE* [$cell name]]} {
            incr ties
            continue
        }
        if {$pin ne "NULL" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
            incr unloaded
            continue
        }
        lappend bare $name
    }
    if {$counts != 2} {
        result 0 parasitics "report_parasitic_annotation gave no count"
    } else {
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
