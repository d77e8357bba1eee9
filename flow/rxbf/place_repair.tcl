# Top setup repair after detailed placement

# Release the north region once its cells are legal. Repair and clock buffers join no group, and
# the legaliser would push any that land inside the fence out of it.
set block [ord::get_db_block]
set region [$block findRegion north_logic]
if {$region ne "NULL"} {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
    puts "place_repair: north_logic region released"
}

source $::env(RXBF_ROOT)/flow/lib/place_repair.tcl
