# ============================================================================
# report_guard_selftest.tcl : ink-mask report's spare-arc guard, good and bad
# ============================================================================

source flow/common/views.tcl
source flow/eco/mask_timing.tcl

set mask_dir $::env(MASK_DIR)
set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $mask_dir/6_final.odb
read_asap7_libs {L R SL} [dict create ss [list $sram_lib] ff [list $sram_lib]]
set ::clock_tree_built 1
read_sdc_strict constraints/edh_lane.func.sdc
set_asap7_parasitics
read_spef $mask_dir/6_final.spef

set taken {}
set input [open $mask_dir/spares_taken.txt]
foreach line [split [read $input] "\n"] {
    if {[regexp {^(spare_\S+)$} [string trim $line] -> name]} {
        lappend taken $name
    }
}
close $input
if {![llength $taken]} {
    error "report guard selftest: no spare listed in $mask_dir/spares_taken.txt"
}

# ----------------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------------
# The worst paths through the stage's own nets, each through taken spares
# from input pin to output pin
foreach {group pattern} {"code bit gates" ink_mask_code_* "read-back gates" ink_mask_read_*} {
    set nets [get_nets $pattern]
    if {![llength $nets]} {
        error "report guard selftest: no net $pattern, so the database is not the ink-mask revision"
    }
    set path_end [mask_worst_path $group [list -through $nets]]
    set gates [mask_gate_delay $group $path_end $taken]
    if {$gates <= 0} {
        error "report guard selftest: $group took no delay in a taken spare"
    }
    puts [format "report guard selftest: good %s, slack %.1f ps, gates %.1f ps" $group \
        [get_property $path_end slack] $gates]
}

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# An input delay on the output of the taken buffer that drives ink_mask_take
# makes that pin a startpoint, so the worst path from it holds the spare's
# output pin without its input pin. The guard must stop on it, and the error
# ends the session.
set driver [get_pins -of_objects [get_nets ink_mask_take] -filter "direction == output"]
if {[llength $driver] != 1} {
    error "report guard selftest: ink_mask_take has [llength $driver] drivers"
}
set driver_name [get_full_name $driver]
if {[lindex [split $driver_name /] 0] ni $taken} {
    error "report guard selftest: $driver_name is not a taken spare's pin"
}
set_input_delay 100 -clock core_clk $driver
puts "report guard selftest: bad path from $driver_name"
set path_end [mask_worst_path "take output" [list -from $driver]]
mask_gate_delay "take output" $path_end $taken
puts "report guard selftest: the guard let the path through"
