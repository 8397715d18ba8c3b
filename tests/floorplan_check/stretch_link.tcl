# ============================================================================
# stretch_link.tcl : placed lane with one spare scan link stretched
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# The flip-flop after spare_i00_ff_1 (west edge, y = 47.5 um) goes to the
# die's north-east corner, over 100 um away
set spare [$block findInst spare_i00_ff_1]
set next ""
foreach iterm [[[$spare findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
    }
}
if {$next eq "" || [string match spare_* [$next getName]]} {
    error "stretch_link: spare_i00_ff_1 has no working flip-flop after it"
}
$next setPlacementStatus PLACED
$next setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
puts "stretch_link: [$next getName] moved to the north-east corner"

write_db $::env(STRETCHED_ODB)
