# ============================================================================
# pdn.tcl : lane power grid, M1 to M6
# ============================================================================

source flow/common/views.tcl

set build $::env(BUILD_DIR)
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/2_floorplan.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the lane's supply pins. The top reaches them from its
# M7 straps, which cross the lane north to south.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are horizontal M4 bars across the whole macro, so the
# lane's M5 straps over it take them down through V4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The rails end on the die edge, where pdngen makes M1 and M2 pin shapes of
# them too. The lane's supply pins are its M6 straps alone, so each pin is
# built again from its M6 shapes.
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    foreach bpin [$bterm getBPins] {
        set straps {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach strap $straps {
            odb::dbBox_create $bpin {*}$strap
        }
        $bpin setPlacementStatus FIRM
    }
}

# Every cell and SRAM supply pin must reach the straps
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
