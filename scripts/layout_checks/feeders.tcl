# Lane feeders in the south strip
#
# The plan's floorplan puts each lane feeder in the south strip under its tile. Every cell of
# lanes[i].feeder must lie below the tiles' south edge, with its centre within the span of tile i
# widened on each side by the channel between two tiles.

set check feeders
source [file join [file dirname [info script]] common.tcl]
set block [open_stage]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxbf_tile"} { dict set tiles [$inst getName] [$inst getBBox] }
}
for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $tiles tile$index]} { failure "tile$index (master rxbf_tile) not found" }
}
if {[llength $::failures]} { finish }
set strip_top [[dict get $tiles tile0] yMin]
set channel [expr {[[dict get $tiles tile1] xMin] - [[dict get $tiles tile0] xMax]}]
say [format "strip top at %.3f um, channel %.3f um" [microns $strip_top] [microns $channel]]

set counts [dict create]
set above 0
set aside 0
set worst_x 0
foreach inst [$block getInsts] {
    if {![regexp {^lanes\\\[([0-7])\\\]\.feeder\.} [$inst getName] -> lane]} continue
    dict incr counts $lane
    set box [$inst getBBox]
    set tile [dict get $tiles tile$lane]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set outside [expr {max([$tile xMin] - $channel - $centre, $centre - [$tile xMax] - $channel, 0)}]
    if {[$box yMax] > $strip_top} {
        incr above
        if {$above <= 5} { say [format "%s at y %.3f um, above the strip" [$inst getName] [microns [$box yMin]]] }
    }
    if {$outside > 0} {
        incr aside
        if {$aside <= 5} { say [format "%s %.3f um beside the span of tile%s" [$inst getName] [microns $outside] $lane] }
    }
    set worst_x [expr {max($worst_x, $outside)}]
}
for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $counts $lane]} { failure "no cell of lanes\[$lane\].feeder found" }
}
if {[llength $::failures]} { finish }
set total 0
foreach lane [dict keys $counts] { incr total [dict get $counts $lane] }
if {$above} { failure "$above of $total feeder cells lie above the south strip" }
if {$aside} { failure "$aside of $total feeder cells lie beside their tile's span" }
figure "$total feeder cells, $above above the strip, $aside beside their tile"
finish
