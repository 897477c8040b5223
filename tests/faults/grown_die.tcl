# deliberate test bug: the die is 100 um wider than the outline fixed at the RTL freeze
read_db $::env(NFE_BUILD)/3_gpl.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 100 * [$block getDbUnitsPerMicron]}] [$die yMax]
$block setDieArea $wider
file mkdir $::env(NFE_BUILD)/faults
write_db $::env(NFE_BUILD)/faults/grown_die.odb
