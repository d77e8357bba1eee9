# Tiles and SRAMs

# This step stands in for the stock macro placer, which refuses a layout where every macro is fixed
# (MPL-0065).
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap {value step} { return [expr {int(round(double($value) / $step)) * $step}] }
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
proc microns {value} { return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}] }

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-22s %-3s at %8.3f %8.3f" [$inst getName] $orient \
        [expr {double([$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
        [expr {double([$box yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Find the macros by name and master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rxbf_tile"} { dict set tiles [$inst getName] $inst }
    if {[string match fakeram* $master]} { dict set srams [lindex [split [$inst getName] .] 0] $inst }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 5} {
    error "macros: found [dict size $tiles] tiles and [dict size $srams] SRAMs"
}

set snapshot [[dict get $srams snapshot_ram0] getMaster]
set tile_master [[dict get $tiles tile0] getMaster]

# Place the tiles in one row above the south strip from the west to the east edge of the core
#
# The tile's pins lie on its own M4 and M5 tracks, which start at its origin. The router finds no
# access to an edge pin that sits off the top's tracks (DRT-0073), so each tile's origin is put on
# a multiple of the M4 and M5 pitch as well as on the site and row grid.
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set pitch_y [expr {[lindex [$m4 getGridY] 1] - [lindex [$m4 getGridY] 0]}]
set pitch_x [expr {[lindex [$m5 getGridX] 1] - [lindex [$m5 getGridX] 0]}]
proc aligned {start step pitch} {
    set value $start
    while {$value % $pitch} { incr value $step }
    return $value
}
set y [aligned [snap [expr {[$core yMin] + [microns $::env(RXBF_STRIP)]}] $row_height] $row_height $pitch_y]
set x0 [aligned [$core xMin] $site_width $pitch_x]
set grid [expr {$site_width * $pitch_x / [gcd $site_width $pitch_x]}]
set step [expr {int(([$core xMax] - $x0 - [$tile_master getWidth]) / 7.0 / $grid) * $grid}]
for {set index 0} {$index < 8} {incr index} {
    place_macro_at [dict get $tiles tile$index] [expr {$x0 + $index * $step}] $y R0
}
if {[[[dict get $tiles tile7] getBBox] xMax] > [$core xMax]} {
    error "macros: tile7 ends beyond the core"
}

# Hang the snapshot SRAMs upright from the north edge at both ends, pins towards the logic
#
# The SRAM pins are 24 nm squares on the macro's M4 grid. An SRAM origin off the top's M4 pitch
# left the router no path into the pins of snapshot_ram0 (DRT-0255), so every SRAM hangs from the
# last M4 pitch below the north edge.
proc below_north {master} {
    set top [expr {[[[ord::get_db_block] getCoreArea] yMax] - [$master getHeight]}]
    return [expr {$top - $top % $::pitch_y}]
}
set ::pitch_y $pitch_y
set top [below_north $snapshot]
place_macro_at [dict get $srams snapshot_ram0] [$core xMin] $top MY
place_macro_at [dict get $srams snapshot_ram1] [expr {[$core xMax] - [$snapshot getWidth]}] $top R0

# Set the covariance SRAMs either side of the RLS engine at the centre of the north region and
# the coefficient SRAM beyond the east one, all pins facing the engine
set centre [snap [expr {([$core xMin] + [$core xMax]) / 2}] $site_width]
set engine [microns 24.0]
set covariance [[dict get $srams covariance_ram0] getMaster]
set coefficient [[dict get $srams coefficient_ram] getMaster]
set top [below_north $covariance]
place_macro_at [dict get $srams covariance_ram0] [expr {$centre - $engine - [$covariance getWidth]}] $top MY
place_macro_at [dict get $srams covariance_ram1] [expr {$centre + $engine}] $top R0
set top [below_north $coefficient]
place_macro_at [dict get $srams coefficient_ram] [expr {$centre + $engine + [$covariance getWidth] + [microns 6.0]}] $top R0

# Block placement around every macro
set keepout [microns $::env(RXBF_MACRO_KEEPOUT)]
foreach inst [concat [dict values $tiles] [dict values $srams]] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}

write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb
