# ============================================================================
# pins.tcl : pin rows on a block edge
# ============================================================================

# Places pins in one row along an edge of the die. Each pin is a pair
# {name position}, the position running along the edge in um. Pins keep the
# order of their wanted positions and stand at least pitch apart, on the
# layer's tracks, between low and high. The row is shifted back as a whole
# where it would run past high.
proc place_pin_row {side layer low high pitch pins} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]

    switch $side {
        west  { set fixed [expr {[$die xMin] / double($dbu)}] }
        east  { set fixed [expr {[$die xMax] / double($dbu)}] }
        south { set fixed [expr {[$die yMin] / double($dbu)}] }
        north { set fixed [expr {[$die yMax] / double($dbu)}] }
        default { error "place_pin_row: unknown side $side" }
    }
    if {$side in {west east}} {
        lassign [$grid getGridPatternY 0] origin count step
        set size [list 0.192 [expr {[$tech_layer getWidth] / double($dbu)}]]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set size [list [expr {[$tech_layer getWidth] / double($dbu)}] 0.192]
    }
    set origin [expr {$origin / double($dbu)}]
    set step [expr {$step / double($dbu)}]
    set pitch [expr {ceil($pitch / $step - 1e-6) * $step}]

    # Order and spacing
    set ordered [lsort -real -index 1 $pins]
    set positions {}
    set last -1e9
    foreach pin $ordered {
        set position [expr {max([lindex $pin 1], $low, $last + $pitch)}]
        lappend positions $position
        set last $position
    }
    set overrun [expr {$last - $high}]
    if {$overrun > 0} {
        set positions [lmap position $positions {expr {$position - $overrun}}]
    }
    if {[llength $positions] && [lindex $positions 0] < $low - 1e-6} {
        error "place_pin_row: [llength $pins] pins at $pitch um do not fit between $low and $high on the $side edge"
    }

    # Tracks
    foreach pin $ordered position $positions {
        set track [expr {$origin + round(($position - $origin) / $step) * $step}]
        if {$side in {west east}} {
            set location [list $fixed $track]
        } else {
            set location [list $track $fixed]
        }
        place_pin -pin_name [lindex $pin 0] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}
