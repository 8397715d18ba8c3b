# ============================================================================
# check_floorplan.tcl : placed design against its floorplan targets
# ============================================================================
#
# openroad -no_init -exit tests/floorplan_check/check_floorplan.tcl, with
# CHECK_ODB, CHECK_LEVEL and CHECK_TARGETS in the environment.

foreach name {CHECK_ODB CHECK_LEVEL CHECK_TARGETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "floorplan check: $name is not set"
        exit 2
    }
}
set level $::env(CHECK_LEVEL)
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set passed 0
set failed 0

proc result {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS %-28s %s" $item $detail]
    } else {
        incr failed
        puts [format "FAIL %-28s %s" $item $detail]
    }
}

# Target patterns take * and ? only, so that brackets match themselves.
proc matches {pattern name} {
    return [string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ {}} $name]]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ============================================================================
# Utilization
# ============================================================================
# Cells, taps and macros over the die, less the hard placement blockages
# (an outline notch, for one) that lie on it. A hardened block counts with
# the cells and SRAMs inside it, which its views record in an area file
# (CHECK_BLOCK_AREA), and not with its outline. With that file given,
# every macro must be such a block.
set block_content {}
set by_content [expr {[info exists ::env(CHECK_BLOCK_AREA)] && $::env(CHECK_BLOCK_AREA) ne ""}]
if {$by_content} {
    source $::env(CHECK_BLOCK_AREA)
    set block_content [array get content_area]
}
set missing {}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[dict exists $block_content [$master getName]]} {
        set cell_area [expr {$cell_area + [dict get $block_content [$master getName]]}]
        continue
    }
    if {$by_content && [$master isBlock]} {
        lappend missing [$master getName]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$blockage getInstance] ne "NULL"} {
        continue
    }
    set box [$blockage getBBox]
    set x1 [expr {max([$box xMin], [$die xMin])}]
    set y1 [expr {max([$box yMin], [$die yMin])}]
    set x2 [expr {min([$box xMax], [$die xMax])}]
    set y2 [expr {min([$box yMax], [$die yMax])}]
    if {$x1 < $x2 && $y1 < $y2} {
        lappend hard [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [lindex $xs $i]
        set y [lindex $ys $j]
        foreach box $hard {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set blocked [expr {$blocked + [um [expr {[lindex $xs $i+1] - $x}]] * [um [expr {[lindex $ys $j+1] - $y}]]}]
                break
            }
        }
    }
}
if {$by_content} {
    set missing [lsort -unique $missing]
    result [expr {![llength $missing]}] "block contents" \
        [expr {[llength $missing] ? "no area recorded for [join $missing {, }]" : "every block from its area file"}]
}
set free_area [expr {[um [$die dx]] * [um [$die dy]] - $blocked}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set utilization_detail [format "%.1f %% of %.0f um2 (target %.1f +- %.1f)" $utilization $free_area \
    $target(utilization_pct) $target(utilization_margin)]

# The target is set for the placed design. A final database (CHECK_FINAL)
# holds the tree, repair and hold buffers too, so its figure is only shown.
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
    puts [format "NOTE %-28s %s, judged on the placed design only" utilization $utilization_detail]
} else {
    result [expr {abs($utilization - $target(utilization_pct)) <= $target(utilization_margin)}] utilization \
        $utilization_detail
}

# ============================================================================
# Macros
# ============================================================================
set grid [$tech getManufacturingGrid]
set halo [expr {round($target(macro_halo_um) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach entry $target(macros) {
    lassign $entry pattern orient
    set found [lmap inst $macros {
        if {![matches $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        result 0 "macro $pattern" "[llength $found] instances match"
        continue
    }
    set inst [lindex $found 0]
    set name [string map {\\ {}} [$inst getName]]
    result [expr {[$inst getOrient] eq $orient}] "orientation $name" "[$inst getOrient] (target $orient)"
}

foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst isFixed]}]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    result [expr {$on_grid && $inside}] "placement $name" \
        [format "(%.3f, %.3f) fixed on the %.3f um grid, inside the die" [um $x] [um $y] [um $grid]]

    # Keep-out: no row may come nearer than the halo.
    set near 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            incr near
        }
    }
    result [expr {$near == 0}] "keep-out $name" \
        [format "%d rows within %.2f um" $near $target(macro_halo_um)]
}

# ============================================================================
# Supply
# ============================================================================
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set sig [$iterm getSigType]
        if {($sig eq "POWER" || $sig eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend loose "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $loose]}] "supply pins" \
    [expr {[llength $loose] ? "[llength $loose] unconnected: [join [lrange $loose 0 4] {, }]" : "every one on a supply net"}]

# ============================================================================
# Pins and routing layers
# ============================================================================
set min_level [[$tech findLayer $target(min_routing_layer)] getRoutingLevel]
set max_level [[$tech findLayer $target(max_routing_layer)] getRoutingLevel]
result [expr {[$block getMinRoutingLayer] == $min_level && [$block getMaxRoutingLayer] == $max_level}] \
    "routing layers" [format "levels %d to %d (target %s to %s)" [$block getMinRoutingLayer] \
        [$block getMaxRoutingLayer] $target(min_routing_layer) $target(max_routing_layer)]

# A side is an edge of the die or a segment {x1 y1 x2 y2} in um.
proc on_side {box side} {
    global die dbu
    switch $side {
        west  { return [expr {[$box xMin] == [$die xMin]}] }
        east  { return [expr {[$box xMax] == [$die xMax]}] }
        south { return [expr {[$box yMin] == [$die yMin]}] }
        north { return [expr {[$box yMax] == [$die yMax]}] }
    }
    lassign [lmap value $side { expr {round($value * $dbu)} }] x1 y1 x2 y2
    return [expr {[$box xMin] <= max($x1, $x2) && [$box xMax] >= min($x1, $x2) &&
                  [$box yMin] <= max($y1, $y2) && [$box yMax] >= min($y1, $y2)}]
}

set misplaced {}
set unmatched {}
set layer_misses {}
set ports 0
foreach bterm [$block getBTerms] {
    set sig [$bterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set side ""
    foreach entry $target(pins) {
        if {[matches [lindex $entry 0] $name]} {
            set side [lindex $entry 1]
            break
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    foreach box $boxes {
        if {![on_side $box $side]} {
            lappend misplaced "$name (not $side)"
        }
        set pin_level [[$box getTechLayer] getRoutingLevel]
        if {$pin_level < $min_level || $pin_level > $max_level} {
            lappend layer_misses "$name on [[$box getTechLayer] getName]"
        }
    }
}
result [expr {![llength $unmatched]}] "pin sides listed" \
    [expr {[llength $unmatched] ? "no side for [join [lrange $unmatched 0 9] {, }]" : "$ports signal ports"}]
result [expr {![llength $misplaced]}] "pin sides" \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "every pin on its side"}]
result [expr {![llength $layer_misses]}] "pin layers" \
    [expr {[llength $layer_misses] ? [join [lrange $layer_misses 0 9] {, }] : "every pin within the routing layers"}]

# ============================================================================
# Scan chains
# ============================================================================
# A chain is traced from scan_in[n] through buffers, one SI pin at a time,
# to scan_out[n]. A scan input that reaches a hardened block passes through
# it and is not a chain of this level.
proc next_links {net} {
    set links {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend links [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend links [list block [$inst getName]]
            } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend links [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $links
}

set chain_count 0
set chained {}
set longest 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            set end "[llength $links] branches after $length flip-flops"
            break
        }
        lassign [lindex $links 0] kind object
        switch $kind {
            port  { set end $object }
            block { set end "block" }
            flop {
                if {[dict exists $chained $object]} {
                    set end "a loop"
                    break
                }
                dict set chained $object $index
                incr length
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    if {$end eq "block" && $length == 0} {
        continue
    }
    if {$end eq "scan_out\[$index\]"} {
        incr chain_count
        set longest [expr {max($longest, $length)}]
        puts [format "     chain %-2d %5d flip-flops" $index $length]
    } else {
        lappend broken "scan_in\[$index\] ends at $end"
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set loose [expr {$scan_flops - [dict size $chained]}]

result [expr {![llength $broken]}] "chain ends" \
    [expr {[llength $broken] ? [join $broken {, }] : "every chain from scan_in\[n\] to scan_out\[n\]"}]
result [expr {$chain_count == $target(chains)}] chains "$chain_count (target $target(chains))"
result [expr {$longest <= $target(chain_length)}] "chain length" \
    "longest $longest (target at most $target(chain_length))"
result [expr {$loose == 0}] "flip-flops in chains" "[dict size $chained] of $scan_flops"

# ============================================================================
# Spare cells
# ============================================================================
# CHECK_SPARES names the list that placement wrote. Every spare must stand
# where and as it was laid, with its inputs on its island's tie net, its
# TIEHI on a net of its own without a load, and its other outputs open, and every spare flip-flop must hang on an ungated branch of
# its own clock port and sit in a chain. From the tree stage on
# (CHECK_SPARES_HELD = 1) the flip-flops are dont_touch too. Spares that a
# later change took (CHECK_SPARES_TAKEN) are held to place and size only.
#
# A spare flip-flop stays SDFHx1, because the flow sets back any that repair
# upsizes, so its scan links are held to a length from placement on. In run
# T22 such a link of 100.6 um reached 333 ps of slew at SS, where the
# shortest links of L23 and T26 have 24 ps. At that 3.07 ps per um the
# 320 ps limit falls at 96 um, and 90 um of Manhattan distance leaves about
# 20 ps for a route longer than that distance.
set spare_link_limit 90.0

proc place_of {object} {
    if {[string match *dbBTerm* $object]} {
        set box [lindex [[lindex [$object getBPins] 0] getBoxes] 0]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
    lassign [place_of $from] x1 y1
    lassign [place_of $to] x2 y2
    return [um [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# Longest link at a spare flip-flop's SI (from its driver) or QN (to each
# load), as {length description}
proc spare_links {inst} {
    set links {}
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                lappend links [list [manhattan $driver $inst] "from [string map {\\ {}} [$driver getName]]"]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend links [list [manhattan $bterm $inst] "from [$bterm getName]"]
        }
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                lappend links [list [manhattan $inst $load] "to [string map {\\ {}} [$load getName]]"]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend links [list [manhattan $inst $bterm] "to [$bterm getName]"]
        }
    }
    return [lindex [lsort -real -decreasing -index 0 $links] 0]
}

if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set held [expr {[info exists ::env(CHECK_SPARES_HELD)] && $::env(CHECK_SPARES_HELD)}]
    set taken {}
    if {[info exists ::env(CHECK_SPARES_TAKEN)] && $::env(CHECK_SPARES_TAKEN) ne ""} {
        set input [open $::env(CHECK_SPARES_TAKEN)]
        foreach line [split [read $input] "\n"] {
            if {[regexp {^(\S+)$} [string trim $line] -> name] && ![string match #* $name]} {
                dict set taken $name 1
            }
        }
        close $input
    }

    set listed 0
    set moved {}
    set untied {}
    set driven {}
    set loose_hold {}
    set gated {}
    set unchained {}
    set long_links {}
    set longest_link {0.0 none}
    set input [open $::env(CHECK_SPARES)]
    foreach line [split [read $input] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6} {
            result 0 "spare list" "unparsed line: $line"
            continue
        }
        lassign $line name master_name x y orient port
        incr listed
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "$name (missing)"
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {[[$inst getMaster] getName] ne $master_name || [$inst getOrient] ne $orient ||
            abs([um $inst_x] - $x) > 0.0005 || abs([um $inst_y] - $y) > 0.0005} {
            lappend moved "$name ([[$inst getMaster] getName] at [format %.3f [um $inst_x]] [format %.3f [um $inst_y]] [$inst getOrient])"
            continue
        }
        if {[dict exists $taken $name]} {
            continue
        }

        # Ties and open outputs
        if {![regexp {^(.+)_(tie_hi|tie_lo|buf|[a-z0-9]+_\d+)$} $name -> island]} {
            lappend untied "$name (no island in its name)"
            continue
        }
        set tie_name "${island}_tie"
        set flop [string match SDFH* $master_name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$flop && $pin ne "D"} {
                    continue
                }
                if {$net eq "NULL" || [$net getName] ne $tie_name} {
                    lappend untied "$name/$pin"
                } elseif {![$net isDoNotTouch]} {
                    lappend loose_hold "net $tie_name"
                }
            } elseif {[$iterm isOutputSignal] && !$flop} {
                if {[string match TIELO* $master_name]} {
                    if {$net eq "NULL" || [$net getName] ne $tie_name} {
                        lappend untied "$name/$pin"
                    }
                } elseif {[string match TIEHI* $master_name]} {
                    # Its own net, with no load until a change takes it
                    if {$net eq "NULL" || [$net getName] ne "${island}_high"} {
                        lappend untied "$name/$pin"
                    } elseif {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
                        lappend driven "$name/$pin"
                    } elseif {![$net isDoNotTouch]} {
                        lappend loose_hold "net ${island}_high"
                    }
                } elseif {$net ne "NULL"} {
                    lappend driven "$name/$pin"
                }
            }
        }
        if {(!$flop || $held) && ![$inst isDoNotTouch]} {
            lappend loose_hold $name
        }
        if {!$flop} {
            continue
        }

        # Clock branch up to the port, through buffers and inverters only
        set net [[$inst findITerm CLK] getNet]
        set reached ""
        for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
            if {[llength [$net getBTerms]]} {
                set reached [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set driver_inst [$driver getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver_inst getMaster] getName]]} {
                set reached "[[$driver_inst getMaster] getName] [$driver_inst getName]"
                break
            }
            set net [[lindex [lmap iterm [$driver_inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }] 0] getNet]
        }
        if {$reached ne $port} {
            lappend gated "$name ($reached)"
        }
        if {![dict exists $chained $inst]} {
            lappend unchained $name
            continue
        }

        # Scan links
        set link [spare_links $inst]
        if {$link eq ""} {
            continue
        }
        lassign $link length where
        if {$length > [lindex $longest_link 0]} {
            set longest_link [list $length "$name $where"]
        }
        if {$length >= $spare_link_limit} {
            lappend long_links [format "%s %s %.1f um" $name $where $length]
        }
    }
    close $input

    proc spare_detail {items good} {
        expr {[llength $items] ? "[llength $items]: [join [lrange $items 0 4] {, }]" : $good}
    }
    result [expr {$listed > 0 && ![llength $moved]}] "spares in place" \
        [spare_detail $moved "$listed listed, [dict size $taken] taken by a change"]
    result [expr {![llength $untied]}] "spare inputs tied" [spare_detail $untied "every input on its island's tie"]
    result [expr {![llength $driven]}] "spare outputs open" [spare_detail $driven "every logic output open"]
    result [expr {![llength $loose_hold]}] "spares dont_touch" \
        [spare_detail [lsort -unique $loose_hold] [expr {$held ? "logic, ties and flip-flops" : "logic and ties"}]]
    result [expr {![llength $gated]}] "spare clock branches" [spare_detail $gated "every flip-flop ungated on its port"]
    result [expr {![llength $unchained]}] "spares in chains" [spare_detail $unchained "every flip-flop in a chain"]
    result [expr {![llength $long_links]}] "spare scan links" \
        [format "%s, longest %.1f um (%s), limit %.1f um" \
            [spare_detail $long_links "every link shorter than the limit"] {*}$longest_link $spare_link_limit]
}

puts "floorplan check $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
