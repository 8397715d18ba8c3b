# ============================================================================
# spoil_spares.tcl : placed lane with four spares disturbed
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach name {spare_i05_nand2_0 spare_i10_ao22_1 spare_i20_inv_0 spare_i25_tie_hi spare_i25_inv_1} {
    [$block findInst $name] setDoNotTouch 0
}
[$block findNet spare_i10_tie] setDoNotTouch 0
[$block findNet spare_i25_high] setDoNotTouch 0
[$block findNet spare_i25_tie] setDoNotTouch 0

# One spare a site to the east
set moved [$block findInst spare_i05_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y

# One input off its tie, one output driving a net
[[$block findInst spare_i10_ao22_1] findITerm A1] disconnect
[[$block findInst spare_i20_inv_0] findITerm Y] connect [odb::dbNet_create $block spoiled_output]

# One TIEHI net given a load
[[$block findInst spare_i25_inv_1] findITerm A] disconnect
[[$block findInst spare_i25_inv_1] findITerm A] connect [$block findNet spare_i25_high]

write_db $::env(SPOILED_ODB)
