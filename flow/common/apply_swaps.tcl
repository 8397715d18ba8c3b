# ============================================================================
# apply_swaps.tcl : listed Vt swaps on a routed database
# ============================================================================

source flow/common/names.tcl
source flow/common/timing_eco.tcl

# The list names instances as the final database does.
read_db $::env(SWAP_FROM)
rename_bracketed_names
puts "timing eco: [eco_apply_swaps $::env(SWAP_LIST)] cells swapped"
write_db $::env(SWAP_TO)
