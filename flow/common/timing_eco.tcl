# ============================================================================
# timing_eco.tcl : Vt swaps on a routed level's last setup misses
# ============================================================================

# A cell of the ASAP7 libraries and its SLVT twin share footprint and pins,
# so a swap needs no new placement or routing, only a new GDS.
proc eco_faster_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
        return NULL
    }
    return [[ord::get_db] findMaster $faster]
}

# Instances on the data part of a path whose master has a faster twin, each
# with its output pin on the path
proc eco_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [eco_faster_master [$inst getMaster]] eq "NULL"} {
            continue
        }
        if {![dict exists $cells $inst]} {
            dict set cells $inst $pin
        }
    }
    return $cells
}

# Worst hold slack at FF of the paths through a pin
proc eco_hold_through {pin} {
    set paths [find_timing_paths -path_delay min -through $pin -scenes ff -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $paths]} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

# Each round swaps every slower cell on the paths that miss the margin at
# SS to SLVT, then sets back each swap that leaves a path through the cell
# below the hold floor at FF. Stops when no path misses or nothing is left
# to swap, and returns the worst setup slack at SS.
proc eco_vt_swaps {margin hold_floor rounds report swaps} {
    set output [open $report w]
    set swap_list [open $swaps w]
    puts $output [format "%-60s %-28s %-28s %9s" Instance From To "Hold ff"]
    set kept 0
    set tried {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set misses [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin]
        set swapped {}
        foreach path_end $misses {
            dict for {inst pin} [eco_path_cells $path_end] {
                if {$inst in $tried} {
                    continue
                }
                lappend tried $inst
                set from [$inst getMaster]
                $inst swapMaster [eco_faster_master $from]
                lappend swapped [list $inst $from $pin]
            }
        }
        if {![llength $swapped]} {
            break
        }
        foreach entry $swapped {
            lassign $entry inst from pin
            set to [[$inst getMaster] getName]
            set hold [eco_hold_through $pin]
            if {$hold < $hold_floor} {
                $inst swapMaster $from
                set to "set back"
            } else {
                incr kept
                puts $swap_list "[$inst getName] $to"
            }
            puts $output [format "%-60s %-28s %-28s %9.1f" [$inst getName] [$from getName] $to $hold]
        }
        puts "timing eco: round $round, [llength $misses] paths under $margin ps, [llength $swapped] cells tried"
    }
    set worst [sta::worst_slack_cmd max]
    puts $output ""
    puts $output [format "%-30s %9d" "cells swapped" $kept]
    puts $output [format "%-30s %9.1f" "worst setup slack, ss (ps)" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]]
    puts $output [format "%-30s %9.1f" "worst hold slack, ff (ps)" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]
    close $output
    close $swap_list
    return $kept
}

# Swaps from a list of instance and master, on a database whose wires no
# extraction has touched
proc eco_apply_swaps {swaps} {
    set block [ord::get_db_block]
    set input [open $swaps]
    set count 0
    foreach line [split [string trim [read $input]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "timing eco: cannot swap $name to $master_name"
        }
        $inst swapMaster $master
        incr count
    }
    close $input
    return $count
}
