# Lane feeders in the south strip
#
# The plan's floorplan puts each lane feeder in the south strip under its tile. The timing-driven
# global placement pulls a feeder's cal_reference copies up to the tile's cal_reference pins on its
# north edge, over the tile, where the clock tree has only the north leaf to reach them. This step
# moves every cell of lanes[i].feeder that lies above the strip down into the strip under tile i,
# at its own x held within the tile's span, before the design repair and the legaliser run.

proc feeders_into_strip {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tile_bottom [[[$block findInst tile0] getBBox] yMin]
    set strip_bottom [$core yMin]
    set moved 0
    set kept 0
    foreach inst [$block getInsts] {
        if {![regexp {^lanes\\\[([0-7])\\\]\.feeder\.} [$inst getName] -> lane]} continue
        set tile [[$block findInst "tile$lane"] getBBox]
        set box [$inst getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        set width [expr {[$box xMax] - [$box xMin]}]
        if {[$box yMax] <= $tile_bottom} { incr kept; continue }
        set x [expr {min(max([$box xMin], [$tile xMin]), [$tile xMax] - $width)}]
        set y [expr {($strip_bottom + $tile_bottom - $height) / 2}]
        $inst setLocation $x $y
        incr moved
    }
    if {$moved + $kept == 0} { error "feeders: no cell of a lane feeder found" }
    puts "feeders: $moved cells of the lane feeders moved into the south strip, $kept already there"
}
feeders_into_strip
