# Core utilization

set check utilization
source [file join [file dirname [info script]] common.tcl]
set block [open_stage]
set level [setting LAYOUT_LEVEL [$block getName]]

# Sum areas by kind
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "rxbf_tile"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[standard_cell $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { give_up "core area is empty" }
say [format "core %.2f x %.2f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
say [format "standard cells %.1f um2, SRAMs %.1f um2, tiles %.1f um2" $cell_area $sram_area $tile_area]

# Compare with the level's target, within 2 points either way
if {$level eq "rxbf_tile"} {
    set used $cell_area
    set default_target 58
} else {
    set used [expr {$cell_area + $sram_area + $tile_area}]
    set default_target 52
}
set target [setting LAYOUT_UTILIZATION_TARGET $default_target]
set lowest [expr {$target - 2.0}]
set highest [expr {$target + 2.0}]
set utilization [expr {100.0 * $used / $core_area}]
figure [format "%.1f%% of core, target %g%% (%.0f%% to %.0f%%)" $utilization $target $lowest $highest]
figure [format "standard cells %.1f um2" $cell_area]
if {$utilization < $lowest} { failure [format "%.1f%% is below %.0f%%" $utilization $lowest] }
if {$utilization > $highest} { failure [format "%.1f%% is above %.0f%%" $utilization $highest] }
finish
