# ============================================================================
# scan.tcl : swap lane flip-flops for their scan twins
# ============================================================================

source flow/common/views.tcl
source flow/common/scan.tcl

set build $::env(BUILD_DIR)
set_thread_count 4

set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $build/2_pdn.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]

# Every lane flip-flop joins a chain, the reset synchronizers being at the top.
set swapped [scan_swap_flops scan_en {}]
puts "scan: $swapped flip-flops swapped"

global_connect

write_db $build/2_scan.odb
