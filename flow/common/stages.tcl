# ============================================================================
# stages.tcl : repair, route, fill and report steps shared by both levels
# ============================================================================

# Cells that no repair may use: the kit's 0.67 and 1.5 drive variants,
# clock gates and the flop without a scan twin. Delay cells (HB*xp67) are
# offered to hold repair alone.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

# Hold repair with delay cells. The hold margin is kept because hold inside
# a lane reads 4 to 6 ps worse in flat timing of the whole block than in
# the lane alone. Hold repair walks a failing path from its start and puts
# the delay cell on the first driver whose loads have setup slack for it:
# in L11 that was K's result register, whose other loads form C's resolve
# loop, and the cell cost that loop 147 ps at ss. A delay cell goes only
# where the setup margin remains beside its own delay, so it lands on the
# branch to the register that needs it. 60 ps suits the routed estimate.
proc repair_hold {margin {setup_margin 60}} {
    unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 30
    set_flow_dont_use
}

# Spare flip-flops cannot be dont_touch while the tree is built or repair
# runs, since both move their pins to new nets and stop at a dont_touch
# cell (ODB-0370). Repair may resize them instead, and a larger flip-flop
# overlaps its firm neighbour in the island, so any that repair resized is
# set back to its own master before legalization.
proc spare_keep_flops {} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_ff_* [$inst getName]] && [$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    if {$restored} {
        puts "spares: $restored resized spare flip-flops set back to SDFHx1"
    }
}

# Setup and hold repair after the clock tree, then legalization. Cells are
# not mirrored here: after the repairs, optimize_mirroring turned one
# flip-flop of K's line buffer in one run of three from the same database
# (run record "Rebuilds and the resolve loops' margin"), and every later
# stage followed that difference.
proc repair_after_tree {hold_margin {setup_margin 60}} {
    repair_timing -setup -repair_tns 100
    repair_hold $hold_margin $setup_margin
    spare_keep_flops
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
}

# Worst setup paths at ss and worst hold paths at ff, as one line each and
# then the worst setup path in full
proc report_stage_paths {reports prefix} {
    report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $reports/${prefix}_setup.rpt
    report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $reports/${prefix}_setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $reports/${prefix}_hold.rpt
    report_checks -path_delay min -scenes ss -group_path_count 10 -format end >> $reports/${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt
}

# Clock latency at both corners, setup skew at ss and hold skew at ff
proc report_clock_files {file} {
    report_clock_latency -scenes ss > $file
    report_clock_latency -scenes ff >> $file
    report_clock_skew -setup -scenes ss >> $file
    report_clock_skew -hold -scenes ff >> $file
}

# ============================================================================
# Global route
# ============================================================================
# First route, then repair of electrical rules, of setup and of hold on the
# routed estimate, each followed by an incremental route. A level with long
# nets gives the longest wire that one buffer may drive. At the lane, hold
# stood at -15 ps at ff on the routed estimate after the clock tree stage
# had repaired it with 10 ps to spare.
proc global_route_and_repair {reports hold_margin {max_wire_length {}}} {
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage grt_first $reports/5_1_grt_first_summary.rpt

    # Slews read up to 15% worse on the extracted wires than on this
    # estimate, so the repair leaves a fifth of each limit.
    set length_option {}
    if {$max_wire_length ne ""} {
        set length_option [list -max_wire_length $max_wire_length]
    }
    repair_design -slew_margin 20 -cap_margin 10 {*}$length_option
    global_route -start_incremental
    spare_keep_flops
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt
    estimate_parasitics -global_routing

    repair_timing -setup -repair_tns 100
    global_route -start_incremental
    spare_keep_flops
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
    estimate_parasitics -global_routing

    # Setup repair removes buffers, which on the lane's scan enable tree
    # merged branches into one net of 82 spare flip-flops and 517 ps of slew
    # (run L22), so the electrical repair runs again.
    repair_design -slew_margin 20 -cap_margin 10 {*}$length_option
    global_route -start_incremental
    spare_keep_flops
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design_2.rpt
    estimate_parasitics -global_routing

    repair_hold $hold_margin
    global_route -start_incremental
    spare_keep_flops
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_hold.rpt
    estimate_parasitics -global_routing
}

# Decap and filler cells, placed before detailed routing so that the router
# sees their rails. Each row takes fill of its own threshold flavour, so
# every flavour in use is offered.
proc place_fill {flavours} {
    set fillers {}
    foreach flavour $flavours {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
}

# ============================================================================
# Final
# ============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches. The SPEF is then read back for the reports.
proc write_final {build} {
    global platform_dir
    global_connect
    check_placement -verbose
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog $build/6_final.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/6_final.spef
    read_spef $build/6_final.spef
}

# Router markers left after the last iteration, and the layout picture
proc report_final_route {reports resolution} {
    set markers 0
    if {[file exists $reports/5_2_route_drc.rpt]} {
        set drc [open $reports/5_2_route_drc.rpt]
        set markers [regexp -all -line {^violation type:} [read $drc]]
        close $drc
    }
    set output [open $reports/6_final_route.rpt w]
    puts $output [format "%-30s %10d" "router markers" $markers]
    close $output
    save_layout_image $reports/6_final_layout.png $resolution
}
