# ============================================================================
# report.tcl : stage summaries of timing, clocks and area
# ============================================================================

# Setup at ss and hold at both corners in ps, with the cell count and area,
# as a header and one line
proc report_stage {stage file} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    set setup_wns  [expr {1e12 * [sta::worst_slack_scene $ss max]}]
    set setup_tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]
    set setup_ff   [expr {1e12 * [sta::worst_slack_scene $ff max]}]
    set hold_ss    [expr {1e12 * [sta::worst_slack_scene $ss min]}]
    set hold_ff    [expr {1e12 * [sta::worst_slack_scene $ff min]}]
    set hold_tns   [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}]

    set dbu2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu2}]
        incr cells
    }

    set output [open $file w]
    puts $output [format "%-10s %9s %10s %9s %9s %9s %10s %7s %9s" \
        Stage "WNS ss" "TNS ss" "WNS ff" "hold ss" "hold ff" "hold TNS" Cells "Area um2"]
    puts $output [format "%-10s %9.1f %10.1f %9.1f %9.1f %9.1f %10.1f %7d %9.1f" \
        $stage $setup_wns $setup_tns $setup_ff $hold_ss $hold_ff $hold_tns $cells $area]
    close $output
    puts [format "%s: setup %.1f ps (TNS %.1f) at ss, hold %.1f ps at ss and %.1f ps at ff" \
        $stage $setup_wns $setup_tns $hold_ss $hold_ff]
}

# Layout picture without the supply straps, which cover the cells below.
# A session without a display needs QT_QPA_PLATFORM=offscreen.
proc save_layout_image {file resolution} {
    save_image -resolution $resolution \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $file
}

# Clock arrival at a pin in one scene, in ps, from the propagated tree
proc clock_arrival {pin_name scene} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $scene && [string match "*(clock prop)*" $tag]} {
            set arrival [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    return $arrival
}

# Insertion delay of a hardened block at one corner, in ps, midway between
# the shortest and longest clock-tree paths that its view gives
proc view_insertion {lib_file} {
    set input [open $lib_file]
    set text [read $input]
    close $input
    set delays {}
    foreach type {min max} {
        set pattern [string map [list TYPE $type] \
            {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
        if {![regexp $pattern $text -> delay]} {
            error "$lib_file gives no $type clock-tree path"
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
