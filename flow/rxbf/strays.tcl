# Lane-feeder cells beside their tile, moved back under it in the timing ECO
#
# flow/rxbf/feeders.tcl moves the lane feeders' cells that global placement puts above the south
# strip down under their tile, but leaves a cell that lies in the strip beside its tile's span. In
# release 1.2's second layout, global placement put four control registers of lanes[0].feeder
# under tile1 (up to 24 um beyond tile0's span and the channel) and one of lanes[7].feeder under
# tile6, and the layout checks' feeders check failed on the routed top. This step, run in the
# timing ECO before its repairs, moves every lane-feeder cell whose centre lies beyond its tile's
# span and the channel beside it, or above the strip, to its own x held within the tile's span in
# the strip; the ECO then legalises it, repairs timing and routes its nets again.

proc feeder_strays {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tile_bottom [[[$block findInst tile0] getBBox] yMin]
    set channel [expr {[[[$block findInst tile1] getBBox] xMin] - [[[$block findInst tile0] getBBox] xMax]}]
    set strip_bottom [$core yMin]
    set moved 0
    set cells 0
    foreach inst [$block getInsts] {
        if {![regexp {^lanes\\\[([0-7])\\\]\.feeder\.} [$inst getName] -> lane]} continue
        incr cells
        set tile [[$block findInst "tile$lane"] getBBox]
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set beside [expr {$centre < [$tile xMin] - $channel || $centre > [$tile xMax] + $channel}]
        set above [expr {[$box yMax] > $tile_bottom}]
        if {!$beside && !$above} continue
        set x [expr {min(max([$box xMin], [$tile xMin]), [$tile xMax] - $width)}]
        set y [expr {$above ? ($strip_bottom + $tile_bottom - $height) / 2 : [$box yMin]}]
        puts [format "strays: %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        $inst setLocation $x $y
        incr moved
    }
    if {!$cells} { error "strays: no cell of a lane feeder found" }
    puts "strays: $moved of $cells lane-feeder cells moved under their tile"
    return $moved
}
