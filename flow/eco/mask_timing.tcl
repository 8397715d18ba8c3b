# ============================================================================
# mask_timing.tcl : ink-mask stage's timing report procs
# ============================================================================

proc mask_fail {message} {
    error "ink mask: $message"
}

# Worst path of a group, which must exist
proc mask_worst_path {group selection {delay max} {scene ss}} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $paths]} {
        mask_fail "no $delay path at $scene for $group"
    }
    return [lindex $paths 0]
}

# Delay of the taken spares along a path, as the step in arrival from each
# one's input pin to its output pin. A taken spare's pin that is neither
# in such a pair nor the endpoint stops the stage.
proc mask_gate_delay {group path_end taken} {
    set points {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        set inst [expr {$iterm eq "NULL" ? "" : [[$iterm getInst] getName]}]
        lappend points [list $inst [get_property $pin direction] [get_property $point arrival] \
            [get_full_name $pin]]
    }
    if {[llength $points] < 2} {
        mask_fail "the worst path of $group has [llength $points] points"
    }

    set delay 0.0
    set last [expr {[llength $points] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $points $index] inst direction arrival name
        if {$inst eq "" || $inst ni $taken} {
            continue
        }
        if {$index == $last && $direction eq "input"} {
            continue
        }
        lassign [lindex $points [expr {$index + 1}]] next_inst next_direction next_arrival
        if {$direction ne "input" || $next_inst ne $inst || $next_direction ne "output"} {
            mask_fail "cannot take the arc through $name on the worst path of $group"
        }
        set delay [expr {$delay + $next_arrival - $arrival}]
        incr index
    }
    return $delay
}

# Setup and hold report of the touched groups. The share of the slack
# before the edit bounds the wires alone, and the taken spares' own delay
# comes on top. A group with no slack before is judged on its sign. The
# worst paths before and after the edit are taken separately and not paired
# by start and end, so the wire figure also holds any change of path.
proc mask_timing_report {file groups slack_before taken {share 0.25}} {
    set output [open $file w]
    puts $output "Setup at SS"
    puts $output "Wires are before - after - gates, from each group's worst path before the edit and its"
    puts $output "worst path after it. The two are not paired by start and end, so where the worst path"
    puts $output "moves, the wire figure also holds the difference between the two paths."
    puts $output [format "%-24s %12s %12s %12s %12s %12s  %s" Paths "Before (ps)" "After (ps)" \
        "Gates (ps)" "Wires (ps)" "Allowed (ps)" Result]
    set findings 0
    dict for {group selection} $groups {
        set path_end [mask_worst_path $group $selection]
        set after [get_property $path_end slack]
        set gates [mask_gate_delay $group $path_end $taken]
        if {[dict exists $slack_before $group] && [dict get $slack_before $group] ne ""} {
            set before [dict get $slack_before $group]
            set wires [expr {$before - $after - $gates}]
            set allowed [expr {$share * abs($before)}]
            set over [expr {$wires > $allowed}]
            set line [format "%-24s %12.1f %12.1f %12.1f %12.1f %12.1f" $group $before $after $gates \
                $wires $allowed]
        } else {
            set over [expr {$after < 0}]
            set line [format "%-24s %12s %12.1f %12.1f %12s %12s" $group - $after $gates - -]
        }
        if {$over} {
            append line "  over"
            incr findings
        } else {
            append line "  within"
        }
        puts $output $line
    }

    puts $output ""
    puts $output "Hold at FF"
    puts $output [format "%-24s %12s" Paths "After (ps)"]
    dict for {group selection} $groups {
        puts $output [format "%-24s %12.1f" $group \
            [get_property [mask_worst_path $group $selection min ff] slack]]
    }
    close $output
    return $findings
}
