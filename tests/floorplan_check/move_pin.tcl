# ============================================================================
# move_pin.tcl : copy of a placed lane with one pin on the wrong edge
# ============================================================================

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set x [expr {[$die xMax] / double($dbu)}]
set y [expr {[$die yMax] / double($dbu) - 2.0}]
place_pin -pin_name {s_tdata[0]} -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary

write_db $::env(MOVED_ODB)
