# ============================================================================
# cts.tcl : lane clock tree and timing repair
# ============================================================================

source flow/common/views.tcl
source flow/common/report.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/3_place.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
read_sdc_strict constraints/edh_lane.func.sdc
set_asap7_parasitics
unset_case_analysis [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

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
# Clock tree
# ============================================================================
# Dummy loads are left out, because the builder takes them from the fast
# corner's Liberty, whose cells have no physical master here (CTS-0118).
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -dont_use_dummy_load

# Each SRAM joins the earliest leaf of the ungated register tree that has a
# register within 30 um of its clock pin. Its inputs need 55 ps of hold
# (50 ps derated), which an early clock covers without delay buffers, and
# its read data, 196 ps after the clock at the earliest, keeps its hold.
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

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    $pin connect $best_net
    puts [format "cts: %s on %s, whose driver is clocked at %.1f ps at ss" \
        [[$pin getInst] getName] [$best_net getName] $best_arrival]
}
estimate_parasitics -placement

# ============================================================================
# Budgets after the tree
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_strict constraints/edh_lane.func.sdc
unset_case_analysis [get_ports scan_en]
report_stage tree $reports/4_cts_tree_summary.rpt

# ============================================================================
# Repair
# ============================================================================
# Hold is repaired with 10 ps to spare, because hold inside the lane reads
# 4 to 6 ps worse in flat timing of the whole block than in the lane alone.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/4_cts.odb

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
report_stage cts $reports/4_cts_summary.rpt
report_clock_latency -scenes ss > $reports/4_cts_clock.rpt
report_clock_latency -scenes ff >> $reports/4_cts_clock.rpt
report_clock_skew -setup -scenes ss >> $reports/4_cts_clock.rpt
report_clock_skew -hold -scenes ff >> $reports/4_cts_clock.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $reports/4_cts_hold.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $reports/4_cts_setup.rpt
