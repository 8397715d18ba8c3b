# ============================================================================
# cts.tcl : lane clock tree and timing repair
# ============================================================================

source flow/common/views.tcl
source flow/common/report.tcl
source flow/common/stages.tcl
source flow/common/scan.tcl
source flow/edh_lane/clock_balance.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/3_place.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
read_sdc_strict constraints/edh_lane.func.sdc
source flow/edh_lane/reserve.tcl
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_flow_dont_use

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers. Their clock pins are taken off the clock net
# here and joined to the register tree's leaves after it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        lappend srams [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# ============================================================================
# Resolve-loop clock gates
# ============================================================================
# Each ink hands its result to the next ink's loop in the same cycle, and
# each ink's result and candidate registers hang below gates of their own.
# As sinks of the tree builder those gates sat on different branches, and
# the loop paths between inks read launch and capture clocks up to 44 ps
# apart at ss with OCV (L10: K's result 224.8 ps, C's 181.2 ps), little of
# it given back as common path. The eight gates are taken off the clock
# net here and hung together on one net of the built tree.
set resolve_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [regexp {^g_ink\\?\[\d\\?\]\.u_resolve\.(u_result|u_candidates)\.} [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        lappend resolve_gates $inst
    }
}
if {[llength $resolve_gates] != 8} {
    error "found [llength $resolve_gates] resolve-loop clock gates, not 8"
}

# ============================================================================
# Clock tree
# ============================================================================
# The builder makes the tree on the clock port's net alone, down to the
# clock gates and the free registers. Below each gate it had hung a root and
# two leaf buffers, and the table rows' 46 gates and 103 of those buffers
# sat in one 20 x 10 um window, where their via stacks left the detailed
# router no room. The gates' own trees are built further below.
# Dummy loads are left out, because the builder takes them from the fast
# corner's Liberty, whose cells have no physical master here (CTS-0118).
clock_tree_synthesis \
    -clk_nets [[[$block findBTerm clk] getNet] getName] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -dont_use_dummy_load

# The resolve-loop gates hang on one BUFx16f of their own at their centre,
# fed from the tree net that drives clock gates and whose driver stands
# nearest that centre. Hung straight on that net with its other loads, the
# gates read up to 68.1 ps of slew at tt (trial of run L16).
set sum_x 0
set sum_y 0
foreach gate $resolve_gates {
    lassign [$gate getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / 8}]
set centre_y [expr {$sum_y / 8}]
set resolve_parent NULL
set nearest inf
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set drives_gate 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_gate 1
            break
        }
    }
    if {!$drives_gate} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set resolve_parent $net
    }
}
if {$resolve_parent eq "NULL"} {
    error "no tree net drives a clock gate"
}
set resolve_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_resolve]
set resolve_net [odb::dbNet_create $block clknet_resolve]
$resolve_net setSigType CLOCK
[$resolve_buffer findITerm A] connect $resolve_parent
[$resolve_buffer findITerm Y] connect $resolve_net
foreach gate $resolve_gates {
    [$gate findITerm CLK] connect $resolve_net
}
$resolve_buffer setLocation $centre_x $centre_y
$resolve_buffer setPlacementStatus PLACED
puts [format "cts: resolve-loop gates on clkbuf_resolve, fed from %s, %.1f um from their centre" \
    [$resolve_parent getName] [expr {double($nearest) / [$block getDefUnits]}]]

# ============================================================================
# Trees below the clock gates
# ============================================================================
# Each gate drives one BUFx12 at the centre of its registers. Where the
# placement estimate gives a register more than 35 ps of slew at ss, the
# registers are split in two along their longer side, one buffer each, and
# so on to at most eight buffers. A gate whose own net then reads over 35 ps
# drives the leaves through one BUFx16f at their centre. The limit is 60 ps
# at tt on routed wires: run L9 read up to 80 ps there where the estimate
# had given 45 ps at ss, on a gate driving eight BUFx16f leaves.
set leaf_cell BUFx12_ASAP7_75t_L
set stem_cell BUFx16f_ASAP7_75t_L
set leaf_slew 35.0

# Worst slew over the input pins of a net
proc worst_clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Splits load pins {iterm x y} into the given number of groups along the
# longer side of their box, each group a contiguous run
proc split_loads {loads parts} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set groups {}
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    }
    return $groups
}

# One leaf buffer for each group, at the centre of its loads
proc build_leaves {gate_net groups name} {
    global block leaf_cell
    set nets {}
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] ${name}_$index]
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $net
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend nets $net
        incr index
    }
    return $nets
}

# Takes the leaf buffers out again, their loads back on the gate's net
proc remove_leaves {nets} {
    foreach net $nets {
        remove_clock_buffer [[$net getFirstOutput] getInst]
    }
}

set_propagated_clock [all_clocks]
set gate_count 0
set leaf_count 0
set stems 0
set over {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    set loads {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set name clkleaf_[incr gate_count]
    for {set parts 1} {$parts <= 8} {set parts [expr {2 * $parts}]} {
        set nets [build_leaves $gate_net [split_loads $loads $parts] $name]
        estimate_parasitics -placement
        set worst [tcl::mathfunc::max {*}[lmap net $nets {worst_clock_slew $net}]]
        if {$worst <= $leaf_slew || $parts == 8} {
            break
        }
        remove_leaves $nets
    }
    if {[llength $nets] > 1 && [worst_clock_slew $gate_net] > $leaf_slew} {
        set sum_x 0
        set sum_y 0
        foreach net $nets {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set stem [odb::dbInst_create $block [[ord::get_db] findMaster $stem_cell] ${name}_stem]
        set stem_net [odb::dbNet_create $block ${name}_stem_net]
        $stem_net setSigType CLOCK
        foreach net $nets {
            set iterm [[[$net getFirstOutput] getInst] findITerm A]
            $iterm disconnect
            $iterm connect $stem_net
        }
        [$stem findITerm A] connect $gate_net
        [$stem findITerm Y] connect $stem_net
        $stem setLocation [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]
        $stem setPlacementStatus PLACED
        estimate_parasitics -placement
        set worst [tcl::mathfunc::max $worst [worst_clock_slew $stem_net] [worst_clock_slew $gate_net]]
        incr stems
    }
    if {$worst > $leaf_slew} {
        lappend over [format "%s %.1f ps" [$inst getName] $worst]
    }
    incr leaf_count [llength $nets]
}
puts "cts: $leaf_count leaf buffers and $stems stems below $gate_count clock gates"
foreach entry $over {
    puts "cts: over $leaf_slew ps at ss below a clock gate: $entry"
}

# ============================================================================
# Gated and free branches
# ============================================================================
# The builder makes one tree for the clock gates and another for the free
# registers, and balances the two only coarsely: at ss their registers' mean
# arrivals stood 30 to 80 ps apart, and hold repair then took about 3,900
# buffers. The earlier tree is delayed at its root, one buffer at a time,
# until the two means are within 10 ps.

set_propagated_clock [all_clocks]
set port_net [[$block findBTerm clk] getNet]
set pins [dict create gated {} free {}]
set roots [dict create gated {} free {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_branch [$inst findITerm CLK] $port_net] gate root
    set group [expr {$gate eq "NULL" ? "free" : "gated"}]
    dict lappend pins $group "[$inst getName]/CLK"
    if {[lsearch -exact [dict get $roots $group] $root] < 0} {
        dict lappend roots $group $root
    }
}
foreach group {gated free} {
    if {[llength [dict get $roots $group]] != 1} {
        error "the $group registers hang on [llength [dict get $roots $group]] roots, not one"
    }
}
if {[dict get $roots gated] eq [dict get $roots free]} {
    error "the gated and free registers share one root"
}

# Gap between the two trees' mean arrivals, and the earlier tree
proc tree_gap {pins} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gated_mean [mean_arrival [dict get $pins gated]]
    set free_mean  [mean_arrival [dict get $pins free]]
    puts [format "cts: mean arrival at ss %.1f ps gated, %.1f ps free" $gated_mean $free_mean]
    return [list [expr {abs($gated_mean - $free_mean)}] \
        [expr {$gated_mean < $free_mean ? "gated" : "free"}]]
}

# A buffer that brings the trees no closer is taken back, and the next
# smaller cell is tried in its place.
set delays 0
set cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
lassign [tree_gap $pins] gap early
while {$gap > 10.0 && [llength $cells]} {
    if {$delays >= 12} {
        error "the gated and free trees stay more than 10 ps apart after 12 delay buffers"
    }
    incr delays
    set root [dict get $roots $early]
    lassign [centre [[$root getInst] getBBox]] x y
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell [lindex $cells 0] \
        -load_pins [list "[[$root getInst] getName]/[[$root getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_balance_$delays -net_name clk_balance_net_$delays
    set buffer [[[$root getNet] getFirstOutput] getInst]
    lassign [tree_gap $pins] new_gap new_early
    if {$new_gap < $gap} {
        set gap $new_gap
        set early $new_early
        continue
    }
    remove_clock_buffer $buffer
    incr delays -1
    set cells [lrange $cells 1 end]
    lassign [tree_gap $pins] gap early
}
puts [format "cts: %d delay buffers, trees %.1f ps apart at ss" $delays $gap]

# Each SRAM joins the earliest leaf of the ungated register tree that has a
# register within 30 um of its clock pin, as a sibling of that leaf. Its
# inputs need 55 ps of hold (50 ps derated), which an early clock covers
# without delay buffers, and its read data, 196 ps after the clock at the
# earliest, keeps its hold.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                set drives_register 1
            } elseif {[string match BUF* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set reach [expr {30 * [$block getDefUnits]}]
foreach entry $srams {
    lassign $entry pin root
    lassign [centre [$pin getBBox]] x y
    set best_net NULL
    set best_arrival inf
    foreach net [leaf_nets $root] {
        set near 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lassign [centre [[$iterm getInst] getBBox]] fx fy
                if {abs($fx - $x) + abs($fy - $y) <= $reach} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set arrival [clock_arrival "[$driver getName]/Y" ss]
        if {$arrival < $best_arrival} {
            set best_arrival $arrival
            set best_net $net
        }
    }
    if {$best_net eq "NULL"} {
        error "no register leaf under [$root getName] within 30 um of [[$pin getInst] getName]"
    }
    # The SRAM gets a buffer of its own beside its clock pin, fed from the
    # net above the chosen leaf. Hung straight on a leaf, its pin and wire
    # slowed that leaf's registers to 130 ps of slew.
    set leaf_driver [[$best_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    set index [lsearch -exact $srams $entry]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_name [[$pin getInst] getName]
    puts [format "cts: %s beside the leaf %s, whose driver is clocked at %.1f ps at ss" \
        $sram_name [$best_net getName] $best_arrival]
}
estimate_parasitics -placement

# ============================================================================
# Clock-pin slew
# ============================================================================
# Every tree buffer and clock gate whose net gives a pin more than 35 ps at
# ss on the placement estimate takes the next size up, as the leaves below
# the gates are built.
set sizes {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set resized 0
    set stuck {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set slew [worst_clock_slew $net]
        if {$slew <= $leaf_slew} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set index [lsearch -exact $sizes [[$driver getMaster] getName]]
        set next [lindex $sizes [expr {$index + 1}]]
        if {$index < 0 || $next eq "" || [string range $next 0 2] ne [string range [lindex $sizes $index] 0 2]} {
            lappend stuck [format "%s %.1f ps" [$net getName] $slew]
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster $next]
        incr resized
    }
    puts "cts: slew round $round, $resized drivers sized up, [llength $stuck] at their largest size"
    if {!$resized} {
        break
    }
}
foreach net $stuck {
    puts "cts: clock net over $leaf_slew ps at ss at its driver's largest size: $net"
}

# ============================================================================
# Scan order
# ============================================================================
scan_reorder_by_clock $build/scan_chains_place.txt $build/scan_chains.txt scan_out ss
estimate_parasitics -placement

# ============================================================================
# Budgets after the tree
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_strict constraints/edh_lane.func.sdc
source flow/edh_lane/reserve.tcl
unset_case_analysis [get_ports scan_en]
report_stage tree $reports/4_cts_tree_summary.rpt

# ============================================================================
# Repair
# ============================================================================
# The placement estimate reads the resolve loops about 100 ps better than
# the first global route (run L13: +88.6 ps after this stage, -10.3 ps
# there), so delay cells here keep 200 ps of setup slack beside them, which
# no loop path has at this stage.
repair_after_tree 10 200
write_db $build/4_cts.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage cts $reports/4_cts_summary.rpt
report_clock_files $reports/4_cts_clock.rpt
report_stage_paths $reports 4_cts
