# ============================================================================
# ink_mask.tcl : ink mask from spare cells on the routed lane
# ============================================================================

source flow/common/views.tcl
source flow/common/stages.tcl
source flow/eco/late_change.tcl
source flow/eco/eco_place.tcl
source flow/eco/mask_timing.tcl
source $::env(TARGETS)

set base $::env(BASE_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $base/6_final.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
set ::clock_tree_built 1
read_sdc_strict constraints/edh_lane.func.sdc
set_asap7_parasitics
read_spef $base/6_final.spef

set block [ord::get_db_block]
eco_write_instances $build/mask_base_instances.txt

# ============================================================================
# Spares
# ============================================================================
# Island and kind of a spare from its name (spare_i33_ao22_2)
proc mask_spare_name {inst} {
    if {[regexp {^spare_(.+)_(ff|ao22|tie_hi|tie_lo|inv|buf|nand2|nor2|aoi22|xor2)(?:_[0-9]+)?$} \
             [$inst getName] -> island kind]} {
        return [list $island $kind]
    }
    return ""
}

# The island's tie net is the one on its TIELO's output
proc mask_tie_net {island} {
    set tie [[ord::get_db_block] findInst spare_${island}_tie_lo]
    if {$tie eq "NULL" || [[$tie findITerm L] getNet] eq "NULL"} {
        mask_fail "island $island has no TIELO on a tie net"
    }
    return [[$tie findITerm L] getNet]
}

# A spare is free while every logic input, or a flip-flop's D, is on its
# island's tie net and no logic output drives a net.
proc mask_spare_free {inst} {
    set tie [[mask_tie_net [lindex [mask_spare_name $inst] 0]] getName]
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && (!$flop || [[$iterm getMTerm] getName] eq "D")} {
            if {$net eq "NULL" || [$net getName] ne $tie} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Free spares by kind (ff, ao22, inv, buf, nand2, nor2, aoi22, xor2)
set spare_pool [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set spare [mask_spare_name $inst]
    if {$spare eq ""} {
        continue
    }
    lassign $spare island kind
    incr spare_count
    if {$kind ni {tie_hi tie_lo} && [mask_spare_free $inst]} {
        dict lappend spare_pool $kind $inst
    }
}
if {!$spare_count} {
    mask_fail "no spare cell (spare_<island>_<cell>) in $base/6_final.odb"
}
puts "ink mask: $spare_count spares, [join [lmap kind [lsort [dict keys $spare_pool]] {
    format "%d %s" [llength [dict get $spare_pool $kind]] $kind}] {, }] free"

set taken {}
set touched_nets [dict create]
set held_nets [dict create]
set placement_lines {}

proc mask_distance {inst point} {
    lassign [eco_location $inst] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# Takes the free spare of a kind nearest a point. Its dont_touch and its
# island's tie net's are cleared here and set again after the edit.
proc mask_take {kind point role} {
    global spare_pool taken placement_lines
    set best ""
    foreach inst [expr {[dict exists $spare_pool $kind] ? [dict get $spare_pool $kind] : {}}] {
        set distance [mask_distance $inst $point]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        mask_fail "no free $kind spare left for $role"
    }
    lassign $best distance inst
    dict set spare_pool $kind [lsearch -all -inline -not -exact [dict get $spare_pool $kind] $inst]
    $inst setDoNotTouch 0
    set island [lindex [mask_spare_name $inst] 0]
    [mask_tie_net $island] setDoNotTouch 0
    lappend taken $inst
    lappend placement_lines [format "%-26s %-22s %8.1f" $role [$inst getName] [expr {$distance / 1000.0}]]
    return $inst
}

# Every net that gains or loses a pin is routed again. A dont_touch net,
# such as a tie net or the net from a spare flip-flop to the next one's
# scan input, is released for the edit and held again after it.
proc mask_connect {iterm net} {
    global touched_nets held_nets
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            dict set held_nets [$touched getName] $touched
        }
    }
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

proc mask_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        mask_fail "net $name exists already, so the database is not the ECO revision"
    }
    return [odb::dbNet_create $block $name]
}

# A spare gate on the given input nets, driving a new net of the name
proc mask_gate {kind point name inputs} {
    return [mask_wire [mask_take $kind $point $name] $name $inputs]
}

proc mask_wire {inst name inputs} {
    dict for {pin net} $inputs {
        mask_connect [$inst findITerm $pin] $net
    }
    set output [mask_net $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            mask_connect $iterm $output
        }
    }
    return $output
}

# ============================================================================
# Queries
# ============================================================================
set registers [eco_registers]

proc mask_inverter_output {net} {
    set found {}
    foreach iterm [eco_functional_loads $net] {
        if {[string match INVx* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Table block
# ----------------------------------------------------------------------------
# 0x37 has ones at address bits 0, 1, 2, 4 and 5. Their literals are the
# true values from the inverters on QN, the others QN itself.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [eco_register $registers "u_tables.cfg_addr_q\[$bit\]"]
}
set write_enable [eco_register $registers u_tables.cfg_we_q]
set decode_point [eco_centroid [concat $address [list $write_enable]]]

set literals {}
for {set bit 0} {$bit < 8} {incr bit} {
    set qn [eco_output [lindex $address $bit]]
    if {$bit in {3 6 7}} {
        lappend literals $qn
        continue
    }
    set true_nets [mask_inverter_output $qn]
    if {[llength $true_nets] > 1} {
        puts "ink mask: address bit $bit has [llength $true_nets] inverters on QN, the first is taken"
    }
    if {[llength $true_nets]} {
        lappend literals [lindex $true_nets 0]
    } else {
        puts "ink mask: address bit $bit has no inverter on QN, a spare one is taken"
        lappend literals [list inverter $qn]
    }
}
set write_enable_n [eco_output $write_enable]

set rst_inst [eco_register $registers rst_q]
set rst_decode [eco_reset_net $rst_inst 1 $decode_point]
if {$rst_decode eq ""} {
    mask_fail "no net of the reset tree below rst_q has the polarity of rst"
}

set read_flops {}
set write_data_n {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend read_flops [eco_register $registers "u_tables.cfg_rdata\[$bit\]"]
    lappend write_data_n [eco_output [eco_register $registers \
        "u_tables.cfg_wdata_q\[$bit\]" "u_tables.write_data\[$bit\]"]]
}

# ----------------------------------------------------------------------------
# Output register and take
# ----------------------------------------------------------------------------
set code_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend code_flops [eco_register $registers "u_outq.m_tdata\[$bit\]"]
}
set output_point [eco_centroid $code_flops]

# take is recognised by what it does, from a bit-parallel simulation of each
# code bit's input cone with the lane's reset low: where it is 0 the bit
# holds its own value, and where it is 1 the bit does not depend on it. Its
# complement (hold) passes the same test with the roles swapped.
set sim_width 512
set sim_mask [expr {(1 << $sim_width) - 1}]
set sim_depth 10
expr {srand(37)}

proc sim_leaf {name} {
    global sim_leaves sim_width
    if {![info exists sim_leaves($name)]} {
        set value 0
        for {set bits 0} {$bits < $sim_width} {incr bits 30} {
            set value [expr {($value << 30) | int(rand() * (1 << 30))}]
        }
        set sim_leaves($name) [expr {$value & ((1 << $sim_width) - 1)}]
    }
    return $sim_leaves($name)
}

proc sim_net {net depth} {
    global sim_values sim_forced sim_mask
    set name [$net getName]
    if {[info exists sim_forced($name)]} {
        return $sim_forced($name)
    }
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
    if {$driver ne "" && $depth > 0} {
        set master [[$driver getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} {
            set template [sim_template [$master getName] [[$driver getMTerm] getName]]
        }
    }
    if {$template eq ""} {
        set value [sim_leaf $name]
    } elseif {$template eq {$v(1)} || $template eq "1"} {
        set value $sim_mask
    } elseif {$template eq "0"} {
        set value 0
    } else {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
                set v([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [sim_net $input [expr {$depth - 1}]]}]
            }
        }
        set value [expr {[expr $template] & $sim_mask}]
    }
    set sim_values($name) $value
    return $value
}

# Nets within three gates of every code bit's D input
proc sim_cone_nets {net depth} {
    set nets [list $net]
    if {$depth == 0} {
        return $nets
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets {*}[sim_cone_nets [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $nets]
}

set candidates {}
foreach flop $code_flops {
    set cone [lmap net [sim_cone_nets [[$flop findITerm D] getNet] 3] {$net getName}]
    if {$flop eq [lindex $code_flops 0]} {
        set candidates $cone
    } else {
        set candidates [lmap name $candidates {
            if {$name ni $cone} continue
            set name
        }]
    }
}

set take_nets [lmap name $candidates {$block findNet $name}]
set verdict [dict create]
foreach net $take_nets {
    dict set verdict [$net getName] {take 1 hold 1}
}
foreach flop $code_flops {
    array unset sim_forced
    set sim_forced([[eco_output $rst_inst] getName]) $sim_mask
    set data [[$flop findITerm D] getNet]
    set q_n [[eco_output $flop] getName]
    set runs {}
    foreach q_n_value [list $sim_mask 0] {
        array unset sim_values
        set sim_forced($q_n) $q_n_value
        set d [sim_net $data $sim_depth]
        set values [dict create]
        foreach net $take_nets {
            set name [$net getName]
            dict set values $name [expr {[info exists sim_values($name)] ? $sim_values($name) : ""}]
        }
        lappend runs [list $d $values]
    }
    lassign $runs run_0 run_1
    lassign $run_0 d_0 values_0
    lassign $run_1 d_1 values_1
    foreach net $take_nets {
        set name [$net getName]
        set select [dict get $values_0 $name]
        if {$select eq "" || $select ne [dict get $values_1 $name] || $select == 0 || $select == $sim_mask} {
            dict set verdict $name {take 0 hold 0}
            continue
        }
        set holds [expr {~$d_0 & $d_1 & $sim_mask}]
        set free [expr {~($d_0 ^ $d_1) & $sim_mask}]
        set select_n [expr {~$select & $sim_mask}]
        if {($select_n & ~$holds & $sim_mask) || ($select & ~$free & $sim_mask)} {
            dict set verdict $name take 0
        }
        if {($select & ~$holds & $sim_mask) || ($select_n & ~$free & $sim_mask)} {
            dict set verdict $name hold 0
        }
    }
}
set take_found {}
set hold_found {}
dict for {name result} $verdict {
    if {[dict get $result take]} {
        lappend take_found [$block findNet $name]
    }
    if {[dict get $result hold]} {
        lappend hold_found [$block findNet $name]
    }
}
puts "ink mask: take [lmap net $take_found {$net getName}], hold [lmap net $hold_found {$net getName}],\
    from [llength $candidates] nets common to the code bits' input cones"

# Of several equal nets, the one that drives the most gates of the code
# bits' cones is the register's own take.
proc mask_pick {nets candidates} {
    set best ""
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] in $candidates} {
                    incr loads
                }
            }
        }
        if {$best eq "" || $loads > [lindex $best 0]} {
            set best [list $loads $net]
        }
    }
    return [lindex $best 1]
}

if {[llength $take_found]} {
    set take [mask_pick $take_found $candidates]
    set take_kind buf
} elseif {[llength $hold_found]} {
    set take [mask_pick $hold_found $candidates]
    set take_kind inv
} else {
    mask_fail "no net selects between the output register's hold and load"
}

# ----------------------------------------------------------------------------
# Mask flip-flops
# ----------------------------------------------------------------------------
# The four free spare flip-flops nearest the output register that hang on
# an ungated leaf and sit in a chain
set chained [dict create]
set input [open $base/scan_chains.txt]
foreach line [split [read $input] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict set chained $name 1
    }
}
close $input

set flop_choices {}
foreach inst [expr {[dict exists $spare_pool ff] ? [dict get $spare_pool ff] : {}}] {
    if {![dict exists $chained [$inst getName]]} {
        continue
    }
    if {![eco_ungated_clock [[$inst findITerm CLK] getNet]]} {
        continue
    }
    lappend flop_choices [list [mask_distance $inst $output_point] $inst]
}
if {[llength $flop_choices] < 4} {
    mask_fail "[llength $flop_choices] free spare flip-flops on ungated leaves in chains, 4 needed"
}

# ============================================================================
# Timing before the edit
# ============================================================================
# Worst setup slack at SS of each group of paths that the edit touches, on
# the ECO revision's own parasitics
proc mask_worst {selection {delay max} {scene ss}} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc mask_groups {} {
    global code_flops read_flops take
    set groups [dict create]
    dict set groups "code bit inputs" [list -to [lmap flop $code_flops {
        sta::find_pin [[$flop findITerm D] getName]}]]
    dict set groups "paths through take" [list -through [sta::find_net [$take getName]]]
    dict set groups "read data inputs" [list -to [lmap flop $read_flops {
        sta::find_pin [[$flop findITerm D] getName]}]]
    return $groups
}

set slack_before [dict create]
dict for {group selection} [mask_groups] {
    dict set slack_before $group [mask_worst $selection]
}

# ============================================================================
# Edit
# ============================================================================
# Global routing is opened first, so that it tracks every pin that the
# edit connects.
set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
    -clock M4-$target(max_routing_layer)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$target(max_routing_layer) 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Output gating spares
# ----------------------------------------------------------------------------
# Taken first, since the code bits' paths have the least slack of the
# change. take reaches the four gates through one spare buffer, or an
# inverter where only hold was found.
set code_gates {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend code_gates [mask_take ao22 [eco_location [lindex $code_flops $bit]] ink_mask_code_$bit]
}
set ink_gates {}
for {set ink 0} {$ink < 4} {incr ink} {
    set high_bit [expr {7 - 2 * $ink}]
    lappend ink_gates [mask_take nand2 [eco_centroid [lrange $code_flops [expr {$high_bit - 1}] $high_bit]] \
        ink_mask_gate_$ink]
}
set take_gate [mask_take $take_kind [eco_location [[$take getFirstOutput] getInst]] ink_mask_take]

# ----------------------------------------------------------------------------
# Offset decode
# ----------------------------------------------------------------------------
for {set bit 0} {$bit < 8} {incr bit} {
    if {[lindex $literals $bit 0] eq "inverter"} {
        lset literals $bit [mask_gate inv $decode_point ink_mask_address_$bit \
            [dict create A [lindex $literals $bit 1]]]
    }
}

set pairs {}
foreach {low high} {0 1 2 3 4 5 6 7} {
    lappend pairs [mask_gate nand2 $decode_point ink_mask_pair_${low}_$high \
        [dict create A [lindex $literals $low] B [lindex $literals $high]]]
}
set low_half [mask_gate nor2 $decode_point ink_mask_match_low \
    [dict create A [lindex $pairs 0] B [lindex $pairs 1]]]
set high_half [mask_gate nor2 $decode_point ink_mask_match_high \
    [dict create A [lindex $pairs 2] B [lindex $pairs 3]]]
set match_n [mask_gate nand2 $decode_point ink_mask_match_n [dict create A $low_half B $high_half]]
set load [mask_gate nor2 $decode_point ink_mask_load [dict create A $match_n B $write_enable_n]]
set load_n [mask_gate inv $decode_point ink_mask_load_n [dict create A $load]]
set read [mask_gate nor2 $decode_point ink_mask_read [dict create A $match_n B $rst_decode]]

# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------
# Each flip-flop takes D = !(rst | load & !data | !load & !Q), the lane's
# synchronous reset and a load enable on its own ungated leaf.
set mask_flops {}
foreach choice [lrange [lsort -integer -index 0 $flop_choices] 0 3] {
    set flop [lindex $choice 1]
    dict set spare_pool ff [lsearch -all -inline -not -exact [dict get $spare_pool ff] $flop]
    $flop setDoNotTouch 0
    set island [lindex [mask_spare_name $flop] 0]
    [mask_tie_net $island] setDoNotTouch 0
    lappend taken $flop
    lappend mask_flops $flop
}

set mask_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [lindex $mask_flops $bit]
    lappend placement_lines [format "%-26s %-22s %8.1f" ink_mask_$bit [$flop getName] \
        [expr {[mask_distance $flop $output_point] / 1000.0}]]
    set flop_point [eco_location $flop]
    set q_n [eco_output $flop]
    set rst [eco_reset_net $rst_inst 1 $flop_point]
    set next_n [mask_gate ao22 $flop_point ink_mask_next_n_$bit \
        [dict create A1 $load A2 [lindex $write_data_n $bit] B1 $load_n B2 $q_n]]
    set next [mask_gate nor2 $flop_point ink_mask_next_$bit [dict create A $rst B $next_n]]
    mask_connect [$flop findITerm D] $next
    lappend mask_bits [mask_gate inv $flop_point ink_mask_$bit [dict create A $q_n]]
}

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# cfg_rdata[n] takes D | read & bit on an AO22 with D on both inputs of its
# second pair, which needs no tie cell. (In the 1.1 base a TIEHI had no
# output net, and sign-off's frozen check counted one taken into use as an
# added cell, run IM0; the bases since give it a net of its own.)
for {set bit 0} {$bit < 4} {incr bit} {
    set read_flop [lindex $read_flops $bit]
    set d_pin [$read_flop findITerm D]
    set base_data [$d_pin getNet]
    set merged [mask_gate ao22 [eco_location $read_flop] ink_mask_read_$bit \
        [dict create A1 $read A2 [lindex $mask_bits $bit] B1 $base_data B2 $base_data]]
    mask_connect $d_pin $merged
}

# ----------------------------------------------------------------------------
# Output gating
# ----------------------------------------------------------------------------
# Each code bit takes D & !(mask & take), an AO22 with its second pair left
# on the tie.
set take_local [mask_wire $take_gate ink_mask_take [dict create A $take]]
for {set ink 0} {$ink < 4} {incr ink} {
    set gate [mask_wire [lindex $ink_gates $ink] ink_mask_gate_$ink \
        [dict create A [lindex $mask_bits $ink] B $take_local]]
    set high_bit [expr {7 - 2 * $ink}]
    foreach bit [list $high_bit [expr {$high_bit - 1}]] {
        set d_pin [[lindex $code_flops $bit] findITerm D]
        set gated [mask_wire [lindex $code_gates $bit] ink_mask_code_$bit \
            [dict create A1 [$d_pin getNet] A2 $gate]]
        mask_connect $d_pin $gated
    }
}

# ----------------------------------------------------------------------------
# Hold again
# ----------------------------------------------------------------------------
foreach inst $taken {
    $inst setDoNotTouch 1
    set island [lindex [mask_spare_name $inst] 0]
    [mask_tie_net $island] setDoNotTouch 1
}
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}

set output [open $build/spares_taken.txt w]
puts $output "# Spares taken by the ink mask, written by flow/eco/ink_mask.tcl"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taken] {
    puts $output [$inst getName]
}
close $output
file copy -force $base/scan_chains.txt $build/scan_chains.txt

set output [open $reports/mask_spares.rpt w]
puts $output [format "%-26s %-22s %8s" Role Spare "Distance (um)"]
puts $output [join $placement_lines "\n"]
close $output
puts "ink mask: [llength $taken] spares taken, [dict size $touched_nets] nets touched"

eco_count $build/mask_base_instances.txt $reports/mask_count.rpt 0

# ============================================================================
# Route
# ============================================================================
# Only the touched nets lose their wires, and the router takes their new
# guides from the incremental global route. It keeps every other net's
# wires, though it may move those beside the new ones to clear a
# violation.
set destroyed 0
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ink mask: wires of $destroyed touched nets destroyed"

global_route -end_incremental -congestion_report_file $reports/mask_congestion.rpt

set_routing_layers -signal $target(min_routing_layer)-$target(max_routing_layer) \
    -clock M4-$target(max_routing_layer)
set_thread_count 8
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
set_thread_count 4

write_db $build/5_2_route.odb

# ============================================================================
# Timing after the route
# ============================================================================
# The quarter of the slack before the edit is the spare plan's budget for
# the wires to the islands. A group over it is a finding against the plan
# and is reported, not repaired.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/mask_route.spef
read_spef $build/mask_route.spef

set groups [mask_groups]
dict set groups "mask register inputs" [list -to [lmap flop $mask_flops {
    sta::find_pin [[$flop findITerm D] getName]}]]
set findings [mask_timing_report $reports/mask_timing.rpt $groups $slack_before \
    [lmap inst $taken {$inst getName}]]
puts "ink mask: timing of the touched paths in $reports/mask_timing.rpt, $findings groups over the quarter rule"
