# ============================================================================
# timing_eco.tcl : lane setup fixes on the routed database
# ============================================================================

source flow/common/views.tcl
source flow/common/stages.tcl
source flow/common/names.tcl
source flow/common/timing_eco.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/5_2_route.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
set ::clock_tree_built 1

# ============================================================================
# Routed parasitics
# ============================================================================
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read once the wires are.
rename_bracketed_names
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_timing_eco.spef
read_spef $build/5_3_timing_eco.spef
read_sdc_strict constraints/edh_lane.func.sdc

# ============================================================================
# Vt swaps
# ============================================================================
# Detailed routing costs a loop path up to about 15 ps against global
# routing, where no repair can follow. Cells on the paths under 2 ps at SS
# go to SLVT, which changes no wire; a swap that leaves a path through the
# cell under 5 ps of hold at FF is set back. Extraction rewrites the
# database's wires, so the swaps are listed here and made on the routed
# database in a session of their own.
eco_vt_swaps 2.0 5.0 4 $reports/5_3_timing_eco.rpt $build/5_3_swaps.txt
