# ============================================================================
# place.tcl : lane placement, scan chains and timing repair
# ============================================================================

source flow/common/views.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/stages.tcl
source flow/common/spares.tcl
source $::env(TARGETS)

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/2_scan.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
read_sdc_strict constraints/edh_lane.func.sdc
source flow/edh_lane/reserve.tcl
set_asap7_parasitics

# The flow leaves scan_en free, so that its tree and the shift paths are
# repaired with the rest. The reports below hold it at 0 again.
unset_case_analysis [get_ports scan_en]

# Scan flip-flops may be resized here, unlike in synthesis.
set_flow_dont_use

# ============================================================================
# Global placement
# ============================================================================
remove_buffers
buffer_ports -inputs -outputs

# Outputs on one net, such as the read-data bits that read as zero, each
# get a driver of their own. Joined inside the lane, they shorted the top's
# separate nets to those pins.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
    set bterms [$net getBTerms]
    if {[llength $bterms] < 2} {
        continue
    }
    if {[lsearch -exact [lmap bterm $bterms {$bterm getName}] [$net getName]] < 0} {
        set bterms [lrange $bterms 1 end]
    }
    set driver [$net getFirstOutput]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set pin_in A
    set pin_out Y
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set master [[$driver getInst] getMaster]
        set pin_in ""
        set pin_out [[$driver getMTerm] getName]
    }
    foreach bterm $bterms {
        set name [$bterm getName]
        if {$name eq [$net getName]} {
            continue
        }
        $bterm disconnect
        set port_net [odb::dbNet_create $block $name]
        $bterm connect $port_net
        set cell [odb::dbInst_create $block $master "port_driver_$split"]
        if {$pin_in ne ""} {
            [$cell findITerm $pin_in] connect $net
        }
        [$cell findITerm $pin_out] connect $port_net
        incr split
    }
}
puts "place: $split output ports given a driver of their own"

# The target density follows the share of the rows that cells fill, with
# 5 points to spare. At 15 points, the tree, repair and hold buffers packed
# 5 um squares to 90 to 97% and 600 to 800 pins, and detailed routing took
# 15 to 20 minutes an iteration, still at 127 markers after the sixth.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set density [expr {min(0.85, max(0.55, $cell_area / $row_area + 0.05))}]
puts [format "place: cells fill %.1f%% of the rows, target density %.2f" \
    [expr {100.0 * $cell_area / $row_area}] $density]

global_placement -timing_driven -routability_driven -density $density

# ============================================================================
# Spare islands
# ============================================================================
# Eight by four over the logic above the SRAM row, on columns that keep
# clear of the tap columns at x = 24.948, 49.896 and 74.844 um; two at the
# output register in the north-east corner and four at the input register
# in the north-west; and eleven where the output-queue and port paths have
# the least slack. Each is two rows of 5.4 um (Grapnel-EDH specification,
# section 10.7.3).
set columns {6.32 18.74 31.16 43.58 56.0 68.42 78.4 88.0}
set islands {}
for {set j 0} {$j < 4} {incr j} {
    for {set i 0} {$i < 8} {incr i} {
        lappend islands [list [format i%02d [expr {8 * $j + $i}]] \
            [lindex $columns $i] [expr {47.768 + 10.961 * $j}] {clk clk}]
    }
}
lappend islands {i32 88.8 84.6 {clk clk}} {i33 83.4 84.6 {clk clk}}
lappend islands {i34  2.8 84.6 {clk clk}} {i35  8.2 84.6 {clk clk}}
lappend islands {i36  2.8 72.0 {clk clk}} {i37  2.8 64.8 {clk clk}}
foreach {name x y} {
    i38 55.5 77.5  i39 53.0 65.6  i40 58.0 82.4  i41 86.5 73.2
    i42 54.5 64.0  i43 59.0 73.7  i44 85.0 79.1  i45 56.5 71.0
    i46 45.5 84.0  i47 14.0 74.8  i48 78.0 60.8
} {
    lappend islands [list $name $x $y {clk clk}]
}

set enable_net ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set enable_net [[$inst findITerm SE] getNet]
        break
    }
}
set spares [spare_islands $islands 5.4 $enable_net $build/spares.txt]
puts "place: $spares spare cells in [llength $islands] islands"

# ============================================================================
# Scan chains
# ============================================================================
set chains [scan_stitch $target(chains) $target(chain_length) scan_in scan_out $build/scan_chains_place.txt]
puts "place: $chains scan chains stitched"

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
repair_design
spare_keep_flops
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -verbose
spare_keep_flops
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Port, repair and scan buffers join the supply nets
global_connect

write_db $build/3_place.odb
write_verilog $build/3_place.v

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
require_constrained

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%-30s %8.1f ps" "worst setup slack, ss" [expr {1e12 * [sta::worst_slack_scene $ss max]}]]
puts $summary [format "%-30s %8.1f ps" "total negative slack, ss" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]]
puts $summary [format "%-30s %8.1f ps" "worst hold slack, ff" [expr {1e12 * [sta::worst_slack_scene $ff min]}]]

set counts [dict create cells 0 flops 0 slvt 0 macros 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        continue
    }
    dict incr counts cells
    if {[string match SDFH* $name]} {
        dict incr counts flops
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
puts $summary [format "%-30s %8d" "standard cells, taps aside" [dict get $counts cells]]
puts $summary [format "%-30s %8d" "scan flip-flops" [dict get $counts flops]]
puts $summary [format "%-30s %8.1f %%" "SLVT share of cells" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-30s %8d" "macros" [dict get $counts macros]]
close $summary

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Resolve loops: between each ink's resolve registers, the candidates that
# the previous ink's cycle prepares aside
set loops [open $reports/3_place_loops.rpt w]
puts $loops [format "%-4s %9s %10s  %s" ink registers "slack ps" "worst path"]
foreach index {0 1 2 3} ink {K C M Y} {
    set registers {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string match "g_ink\\\[$index\\\].u_resolve.*" $name] && ![string match *.candidate_* $name]} {
            lappend registers $cell
        }
    }
    set path [find_timing_paths -from $registers -to $registers -path_delay max -scenes ss]
    puts $loops [format "%-4s %9d %10.1f  %s -> %s" $ink [llength $registers] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set loop_path($ink) $registers
}
close $loops
foreach ink {K C M Y} {
    report_checks -from $loop_path($ink) -to $loop_path($ink) -path_delay max -scenes ss \
        -fields {slew cap fanout} -digits 1 >> $reports/3_place_loops.rpt
}

save_layout_image $reports/3_place.png 0.08
