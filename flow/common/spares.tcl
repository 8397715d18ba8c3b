# ============================================================================
# spares.tcl : spare-cell islands for later metal-only changes
# ============================================================================

# Cells of one island in the order they are laid, row by row
set spare_island_cells {
    {ff      SDFHx1_ASAP7_75t_L  2}
    {ao22    AO22x1_ASAP7_75t_L  4}
    {tie_hi  TIEHIx1_ASAP7_75t_L 1}
    {tie_lo  TIELOx1_ASAP7_75t_L 1}
    {inv     INVx2_ASAP7_75t_L   2}
    {buf     BUFx4_ASAP7_75t_L   1}
    {nand2   NAND2x1_ASAP7_75t_L 3}
    {nor2    NOR2x1_ASAP7_75t_L  3}
    {aoi22   AOI22x1_ASAP7_75t_L 3}
    {xor2    XOR2xp5_ASAP7_75t_L 3}
}

# ----------------------------------------------------------------------------
# Island
# ----------------------------------------------------------------------------
# Lays island $name with its centre as near (x, y) um as the rows allow, in
# rows of at most $row_width um, and returns its instances. Its flip-flops
# take the clock ports of $clock_ports in turn, and an island without clock
# ports has none. A spot is free
# when no fixed or firm cell, macro halo or hard blockage overlaps it;
# movable cells are pushed aside by the next legalization.
proc spare_island {name x y row_width clock_ports enable_net} {
    global spare_island_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]

    # Rows of the island, in the listed order or, where that takes more
    # rows, widest cell first into the first row with room
    set limit [expr {round($row_width * $dbu)}]
    set cells {}
    foreach entry $spare_island_cells {
        lassign $entry suffix master_name count
        if {$suffix eq "ff" && ![llength $clock_ports]} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_island: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list [expr {$count > 1 ? "${suffix}_$index" : $suffix}] $master [$master getWidth]]
        }
    }
    set lines {{}}
    set width 0
    foreach cell $cells {
        if {$width + [lindex $cell 2] > $limit} {
            lappend lines {}
            set width 0
        }
        lset lines end [concat [lindex $lines end] [list $cell]]
        incr width [lindex $cell 2]
    }
    set packed {}
    set widths {}
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        set row 0
        while {$row < [llength $widths] && [lindex $widths $row] + [lindex $cell 2] > $limit} {
            incr row
        }
        if {$row == [llength $widths]} {
            lappend packed {}
            lappend widths 0
        }
        lset packed $row [concat [lindex $packed $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
    }
    if {[llength $packed] < [llength $lines]} {
        set lines $packed
    }
    set span 0
    foreach line $lines {
        set line_width 0
        foreach cell $line {
            incr line_width [lindex $cell 2]
        }
        set span [expr {max($span, $line_width)}]
    }

    # Spot nearest the centre
    set spot [spare_find_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        $span [llength $lines]]
    if {$spot eq ""} {
        error "spare_island: no free spot for island $name near ($x, $y)"
    }
    lassign $spot left rows

    # Cells, tie nets and connections. The TIEHI drives a net of its own
    # with no load, so that a change takes it by connecting a load only.
    set tie_net [odb::dbNet_create $block "spare_${name}_tie"]
    set high_net [odb::dbNet_create $block "spare_${name}_high"]
    set cells {}
    foreach line $lines row $rows {
        set cursor $left
        set orient [$row getOrient]
        set bottom [[$row getBBox] yMin]
        foreach cell $line {
            lassign $cell cell_name master
            set inst [odb::dbInst_create $block $master "spare_${name}_$cell_name"]
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            lappend cells $inst
        }
    }
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {[string match TIELO* $master_name]} {
            [$inst findITerm L] connect $tie_net
            continue
        }
        if {[string match TIEHI* $master_name]} {
            [$inst findITerm H] connect $high_net
            continue
        }
        if {[string match SDFH* $master_name]} {
            set clock_ports [lassign $clock_ports port]
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect [[$block findBTerm $port] getNet]
            [$inst findITerm SE] connect $enable_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
    return $cells
}

# Searches rows near (x, y) for $count stacked rows that each have $span
# free from the left edge chosen, nearest the centre first. Rows may be cut
# into segments, by macros for one. Returns the left edge and one segment
# of each row, bottom row first.
proc spare_find_spot {x y span count} {
    set block [ord::get_db_block]
    set levels [dict create]
    foreach row [$block getRows] {
        dict lappend levels [[$row getBBox] yMin] $row
    }
    set heights [lsort -integer [dict keys $levels]]
    set first_row [lindex [dict get $levels [lindex $heights 0]] 0]
    set site [[$first_row getSite] getWidth]
    set origin [[$first_row getBBox] xMin]

    set fixed {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[[$inst getMaster] isBlock] || $status eq "FIRM" || $status eq "LOCKED" ||
            $status eq "COVER"} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend fixed [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            } else {
                lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Stacks of levels by the distance of their centre from the target
    set candidates {}
    for {set first 0} {$first + $count <= [llength $heights]} {incr first} {
        set stack [lrange $heights $first [expr {$first + $count - 1}]]
        set bottom [lindex $stack 0]
        set top [[[lindex [dict get $levels [lindex $stack end]] 0] getBBox] yMax]
        lappend candidates [list [expr {abs(($bottom + $top) / 2 - $y)}] $stack]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate y_distance stack
        for {set step 0} {$step * $site <= $y_distance + 20000 && $step < 4000} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$x - $span / 2 + $sign * $step * $site}]
                set left [expr {$origin + int(floor(double($left - $origin) / $site)) * $site}]
                set rows {}
                foreach height $stack {
                    foreach row [dict get $levels $height] {
                        set box [$row getBBox]
                        if {[$box xMin] <= $left && [$box xMax] >= $left + $span} {
                            lappend rows $row
                            break
                        }
                    }
                }
                if {[llength $rows] == $count && [spare_spot_free $left $span $rows $fixed]} {
                    return [list $left $rows]
                }
            }
        }
    }
    return ""
}

proc spare_spot_free {left span rows fixed} {
    set right [expr {$left + $span}]
    set bottom [[[lindex $rows 0] getBBox] yMin]
    set top [[[lindex $rows end] getBBox] yMax]
    foreach box $fixed {
        lassign $box x0 y0 x1 y1
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Islands and their list
# ----------------------------------------------------------------------------
# Lays every island of $islands ({name x y clock_ports ?row_width?}, um,
# rows of $row_width where not given) and writes
# each spare's name, master, place, orientation and clock port to
# $list_file, which the floorplan check compares with later databases. Logic spares, tie cells and tie nets
# are dont_touch from here on. Spare flip-flops stay free until the tree is
# built, since a dont_touch sink stops the tree builder (ODB-0370).
proc spare_islands {islands row_width enable_net list_file} {
    set block [ord::get_db_block]
    set all {}
    foreach island $islands {
        lassign $island name x y clock_ports width
        if {$width eq ""} {
            set width $row_width
        }
        lappend all {*}[spare_island $name $x $y $width $clock_ports $enable_net]
    }
    # Supply pins first, since global_connect skips a dont_touch cell
    global_connect
    foreach inst $all {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach island $islands {
        [$block findNet "spare_[lindex $island 0]_tie"] setDoNotTouch 1
        [$block findNet "spare_[lindex $island 0]_high"] setDoNotTouch 1
    }
    spare_write_list $all $list_file
    return [llength $all]
}

proc spare_write_list {cells list_file} {
    set dbu [[ord::get_db_block] getDefUnits]
    set output [open $list_file w]
    puts $output "# Spare cells, written by flow/common/spares.tcl"
    puts $output "# instance master x_um y_um orientation clock_port"
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set port -
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set port [[lindex [[$clock getNet] getBTerms] 0] getName]
        }
        puts $output [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $port]
    }
    close $output
}

# Spare flip-flops become dont_touch once the last repair has run. The nets
# into their scan inputs stay free: such a net is often a working
# register's output, which a later change must be able to tap.
proc spare_hold_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    return $count
}
