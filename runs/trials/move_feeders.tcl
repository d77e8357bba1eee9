# Lane feeders' copies moved into the south strip

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set tile_top [[[$block findInst tile0] getBBox] yMax]
# Find the centre of each lane's feeder registers in the strip
set sx [dict create]; set sy [dict create]; set sn [dict create]
set over {}
foreach inst [$block getInsts] {
    if {![regexp {^lanes\\\[([0-7])\\\]\.feeder\.} [$inst getName] -> lane]} continue
    lassign [$inst getLocation] x y
    if {$y > $tile_top} { lappend over [list $inst $lane]; continue }
    if {![dict exists $sn $lane]} { dict set sn $lane 0; dict set sx $lane 0; dict set sy $lane 0 }
    dict incr sn $lane; dict set sx $lane [expr {[dict get $sx $lane] + $x}]; dict set sy $lane [expr {[dict get $sy $lane] + $y}]
}
# Move the copies over each tile to that centre and legalise
foreach item $over {
    lassign $item inst lane
    set n [dict get $sn $lane]
    $inst setLocation [expr {[dict get $sx $lane] / $n}] [expr {[dict get $sy $lane] / $n}]
}
puts "move_feeders: [llength $over] registers moved into the strip"
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/3_place.odb
