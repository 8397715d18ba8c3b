# ============================================================================
# ink_mask_top.tcl : offset 0x37 accepted at the register port
# ============================================================================

source flow/grapnel_edh/setup.tcl
source flow/eco/late_change.tcl
source flow/eco/eco_place.tcl

set base $::env(BASE_DIR)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/grapnel_edh.func.sdc

set block [ord::get_db_block]
eco_write_instances $build/mask_base_instances.txt

proc mask_fail {message} {
    error "ink mask top: $message"
}

# ============================================================================
# Simulation
# ============================================================================
# Bit-parallel values of the register port's logic, from each gate's Liberty
# function, with one gate input optionally held at a constant. Register
# outputs and inputs other than the address are leaves.
expr {srand(37)}

proc sim_leaf {name} {
    global sim_leaves sim_width sim_mask
    if {![info exists sim_leaves($name)]} {
        set value 0
        for {set bits 0} {$bits < $sim_width} {incr bits 30} {
            set value [expr {($value << 30) | int(rand() * (1 << 30))}]
        }
        set sim_leaves($name) [expr {$value & $sim_mask}]
    }
    return $sim_leaves($name)
}

# sim_held is {instance pin value} or empty
proc sim_net {net} {
    global sim_values sim_mask sim_held
    set name [$net getName]
    if {[info exists sim_values($name)]} {
        return $sim_values($name)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set template ""
    if {$driver ne ""} {
        set master [[$driver getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
            set template [sim_template [$master getName] [[$driver getMTerm] getName]]
        }
    }
    if {$template eq ""} {
        set value [sim_leaf $name]
    } elseif {$template eq "1"} {
        set value $sim_mask
    } elseif {$template eq "0"} {
        set value 0
    } else {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set input [$iterm getNet]
            if {$sim_held ne "" && [lindex $sim_held 0] eq $inst && [lindex $sim_held 1] eq $pin} {
                set v($pin) [expr {[lindex $sim_held 2] ? $sim_mask : 0}]
            } else {
                set v($pin) [expr {$input eq "NULL" ? 0 : [sim_net $input]}]
            }
        }
        set value [expr {[expr $template] & $sim_mask}]
    }
    set sim_values($name) $value
    return $value
}

# ============================================================================
# Offset decode
# ============================================================================
# Address bits 7 to 0 enter through the port's input buffers. Every gate
# that they reach before a register is in the decode's cone, and every
# register or lane input that the cone reaches is observed.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    set bterm [$block findBTerm "reg_addr\[$bit\]"]
    if {$bterm eq "NULL"} {
        mask_fail "no port reg_addr\[$bit\]"
    }
    lappend address [$bterm getNet]
}

set cone [dict create]
set observed [dict create]
set queue [lmap net $address {list $net 0}]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            dict set observed [$iterm getName] $iterm
            continue
        }
        if {[dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] [list $inst $depth]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
}
puts "ink mask top: [dict size $cone] gates in the offset decode's cone, [dict size $observed] inputs observed"

# First pass: random states, with the offset at 0x35 and then at 0x38, to
# find the states in which the decode shows at a register. Most states hide
# it, because an access also needs a request, an idle port, lane bits in
# range and the core out of reset. STATUS at 0x36 is not the accepted
# offset here, since its writes also need lane bits in range and so show
# in fewer states.
proc sim_offset_leaves {offsets} {
    global address sim_leaves sim_width
    for {set bit 0} {$bit < 8} {incr bit} {
        set pattern 0
        for {set index 0} {$index < $sim_width} {incr index} {
            if {([lindex $offsets [expr {$index % [llength $offsets]}]] >> $bit) & 1} {
                set pattern [expr {$pattern | (1 << $index)}]
            }
        }
        set sim_leaves([[lindex $address $bit] getName]) $pattern
    }
}

proc sim_observe {} {
    global observed sim_values
    array unset sim_values
    set values [dict create]
    dict for {name iterm} $observed {
        set net [$iterm getNet]
        dict set values $name [sim_net $net]
    }
    return $values
}

set sim_held ""
set sim_width 4096
set sim_mask [expr {(1 << $sim_width) - 1}]
sim_offset_leaves {0x35}
set accepted [sim_observe]
sim_offset_leaves {0x38}
set shown 0
dict for {name value} [sim_observe] {
    set shown [expr {$shown | ($value ^ [dict get $accepted $name])}]
}
set states {}
for {set index 0} {$index < $sim_width && [llength $states] < 24} {incr index} {
    if {($shown >> $index) & 1} {
        lappend states $index
    }
}
if {[llength $states] < 4} {
    mask_fail "the offset decode shows at a register in [llength $states] of $sim_width random states"
}

# Second pass: every offset in each of those states, and in eight more
# random ones
set ones [expr {(1 << 256) - 1}]
set address_names [lmap net $address {$net getName}]
foreach name [array names sim_leaves] {
    if {$name in $address_names} {
        continue
    }
    set value 0
    set position 0
    foreach index $states {
        if {($sim_leaves($name) >> $index) & 1} {
            set value [expr {$value | ($ones << $position)}]
        }
        incr position 256
    }
    for {set extra 0} {$extra < 8} {incr extra} {
        for {set bits 0} {$bits < 256} {incr bits 30} {
            set value [expr {$value | (int(rand() * (1 << 30)) << ($position + $bits))}]
        }
        incr position 256
    }
    set sim_leaves($name) $value
}
set sim_width [expr {256 * ([llength $states] + 8)}]
set sim_mask [expr {(1 << $sim_width) - 1}]
foreach name [array names sim_leaves] {
    set sim_leaves($name) [expr {$sim_leaves($name) & $sim_mask}]
}
set offsets {}
for {set offset 0} {$offset < 256} {incr offset} {
    lappend offsets $offset
}
sim_offset_leaves $offsets
set at_offset 0
for {set index 0x37} {$index < $sim_width} {incr index 256} {
    set at_offset [expr {$at_offset | (1 << $index)}]
}
puts "ink mask top: decode judged in [llength $states] states that show it and 8 random ones"

# A gate input held at a constant is a candidate when it changes nothing at
# any offset but 0x37 and changes something there.
set reference [sim_observe]
set others [expr {~$at_offset & $sim_mask}]
set candidates {}
dict for {name entry} $cone {
    lassign $entry inst depth
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach value {0 1} {
            set sim_held [list $inst [[$iterm getMTerm] getName] $value]
            set changed 0
            set elsewhere 0
            dict for {observed_name held_value} [sim_observe] {
                set difference [expr {$held_value ^ [dict get $reference $observed_name]}]
                if {$difference & $others} {
                    set elsewhere 1
                    break
                }
                if {$difference & $at_offset} {
                    set changed 1
                }
            }
            if {$changed && !$elsewhere} {
                lappend candidates [list $depth $iterm $value]
            }
        }
    }
}
set sim_held ""
if {![llength $candidates]} {
    mask_fail "no single gate input held at a constant accepts offset 0x37 alone"
}
foreach candidate $candidates {
    lassign $candidate depth iterm value
    puts "ink mask top: [$iterm getName] ([[[$iterm getInst] getMaster] getName]) at $value, depth $depth"
}

# A candidate whose gate feeds another candidate's input is dropped, since
# the later one cuts the whole refusing term.
proc mask_downstream {inst} {
    global cone
    set reached [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[dict exists $reached [$net getName]]} {
                continue
            }
            dict set reached [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
                    lappend queue [$iterm getInst]
                }
            }
        }
    }
    return $reached
}

set kept {}
foreach candidate $candidates {
    set downstream [mask_downstream [[lindex $candidate 1] getInst]]
    set dominated 0
    foreach other $candidates {
        if {[[[lindex $other 1] getNet] getName] in [dict keys $downstream]} {
            set dominated 1
        }
    }
    if {!$dominated} {
        lappend kept $candidate
    }
}
if {[llength $kept] != 1} {
    mask_fail "[llength $kept] gate inputs cut the refusing term, expected one:\
        [join [lmap candidate $kept {[lindex $candidate 1] getName}] {, }]"
}
lassign [lindex $kept 0] depth term_pin term_value
set term_inst [$term_pin getInst]
set old_net [$term_pin getNet]

# ============================================================================
# Tie
# ============================================================================
# The input moves to the nearest island's TIELO, or to its TIEHI where the
# term is cut by a one.
set tie_kind [expr {$term_value ? "tie_hi" : "tie_lo"}]
set term_point [eco_location $term_inst]
set best ""
foreach inst [$block getInsts] {
    if {![regexp "^spare_(.+)_${tie_kind}\$" [$inst getName] -> island]} {
        continue
    }
    # A TIEHI is free while its own net has no load
    if {$tie_kind eq "tie_hi"} {
        set high [[$inst findITerm H] getNet]
        if {$high eq "NULL" || [llength [$high getITerms]] != 1} {
            continue
        }
    }
    lassign [eco_location $inst] x y
    set distance [expr {abs($x - [lindex $term_point 0]) + abs($y - [lindex $term_point 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $island]
    }
}
if {$best eq ""} {
    mask_fail "no free spare $tie_kind"
}
lassign $best distance tie island
puts [format "ink mask top: %s (%s) moves from %s to %s, %.1f um away" [$term_pin getName] \
    [[$term_inst getMaster] getName] [$old_net getName] [$tie getName] [expr {$distance / 1000.0}]]

# ============================================================================
# Edit
# ============================================================================
set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
    -clock M4-$target(max_routing_layer)
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-$target(max_routing_layer) 0.25
global_route -start_incremental

set tie_net [[$tie findITerm [expr {$tie_kind eq "tie_lo" ? "L" : "H"}]] getNet]
$tie setDoNotTouch 0
$tie_net setDoNotTouch 0
$term_pin disconnect
$term_pin connect $tie_net
$tie setDoNotTouch 1
$tie_net setDoNotTouch 1

set output [open $build/spares_taken.txt w]
puts $output "# Spares taken by the ink mask, written by flow/eco/ink_mask_top.tcl"
puts $output [$tie getName]
close $output

eco_count $build/mask_base_instances.txt $report_dir/mask_count.rpt 0

# ============================================================================
# Route
# ============================================================================
# Only the two touched nets lose their wires
set touched [list $old_net $tie_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/mask_congestion.rpt

set_thread_count 8
detailed_route \
    -output_drc $report_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 64 \
    -verbose 1
set_thread_count 4

write_db $build/5_2_route.odb
