# deliberate test bug: the blockage over the gap between the columns is removed
read_db $::env(NFE_BUILD)/3_gpl.odb
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] > 300000 && [$box getDX] < 340000 && [$box getDY] > 1000000} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "open_gap: found $removed blockages over the column gap"
}
file mkdir $::env(NFE_BUILD)/faults
write_db $::env(NFE_BUILD)/faults/open_gap.odb
