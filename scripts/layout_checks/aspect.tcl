# Die outline

set check aspect
source [file join [file dirname [info script]] common.tcl]
set block [open_stage]
set level [setting LAYOUT_LEVEL [$block getName]]

# Measure the die
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$width <= 0 || $height <= 0} { give_up "die area is empty" }
set ratio [expr {$width / $height}]
say [format "die %.3f x %.3f um, %.1f um2, width over height %.2f" $width $height [expr {$width * $height}] $ratio]

# Hold the top near 3:1 with the long edge south; the tile has no aspect target
if {$level eq "rxbf"} {
    set lowest [setting LAYOUT_ASPECT_MIN 2.8]
    set highest [setting LAYOUT_ASPECT_MAX 3.2]
    figure [format "%.2f:1 (%.1f x %.1f um), %g to %g" $ratio $width $height $lowest $highest]
    if {$ratio < $lowest || $ratio > $highest} {
        failure [format "width over height %.2f is outside %g to %g" $ratio $lowest $highest]
    }
} else {
    figure [format "%.2f:1 (%.1f x %.1f um), no aspect target" $ratio $width $height]
}
finish
