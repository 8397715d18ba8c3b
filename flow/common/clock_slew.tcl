# ============================================================================
# clock_slew.tcl : clock-pin slew of a routed level at one corner
# ============================================================================

source flow/common/views.tcl

set corner $::env(SLEW_CORNER)
set limit  $::env(SLEW_LIMIT_PS)
set report $::env(SLEW_REPORT)
set_thread_count 4

# One corner alone, so that every slew read below is this corner's
set macro_libs [dict create $corner $::env(SLEW_LIBS)]
read_db $::env(SLEW_ODB)
read_asap7_libs $::env(SLEW_FLAVOURS) $macro_libs [list $corner]
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# Every input pin on a clock net: tree buffers, clock gates, and the clock
# pins of registers, SRAMs and hardened blocks
set pins {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
}

set worst 0.0
set over {}
set count 0
foreach entry $pins {
    lassign $entry inst pin_name
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
    if {$pin eq ""} {
        continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
if {!$count} {
    error "no clock pins found"
}

set output [open $report w]
puts $output [format "%-32s %10s" Corner $corner]
puts $output [format "%-32s %10d" "Clock pins" $count]
puts $output [format "%-32s %10.1f ps" "Worst slew" $worst]
puts $output [format "%-32s %10s" "Worst pin" $worst_pin]
puts $output [format "%-32s %10.1f ps" "Limit" $limit]
puts $output [format "%-32s %10d" "Pins over the limit" [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 49] {
    puts $output [format "  %-60s %8.1f ps" {*}$entry]
}
close $output
puts [format "clock slew at %s: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
    $corner $worst $worst_pin [llength $over] $count $limit]
