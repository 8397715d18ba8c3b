# ============================================================================
# lane_clock.tcl : lane clock pins against the top's registers
# ============================================================================

# The lanes' internal clock arrival, their pin's arrival plus their own
# insertion delay, against the mean arrival at the top's own registers
proc report_lane_clock {clock file} {
    global lane_views
    sta::worst_slack_cmd max
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend registers [get_full_name $pin]
    }
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "edh_lane"} {
            lappend lanes "[$inst getName]/clk"
        }
    }

    set output [open $file w]
    puts $output [format "%-6s %-26s %11s %11s %11s %11s" Corner Sink "Pin ps" "Inside ps" \
        "Top ps" "Offset ps"]
    foreach corner {ss ff} {
        set arrivals {}
        foreach pin $registers {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set insertion [view_insertion $lane_views/edh_lane_$corner.lib]
        puts $output [format "%-6s %-26s %11s %11s %11.1f %11s" $corner \
            "[llength $arrivals] top registers" - - $mean -]
        foreach pin $lanes {
            set arrival [clock_arrival $pin $corner]
            set inside [expr {$arrival + $insertion}]
            puts $output [format "%-6s %-26s %11.1f %11.1f %11.1f %11.1f" $corner \
                [string map {\\ {}} $pin] $arrival $inside $mean [expr {$inside - $mean}]]
        }
    }
    close $output
}
