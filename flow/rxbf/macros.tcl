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

# Group the SRAMs about the centre of the north region, each pin edge facing a logic area
#
# West to east: snapshot_ram0 (pins east), a logic gap, covariance_ram0 over coefficient_ram
# (pins west), covariance_ram1 back to back with them (pins east), a logic gap, snapshot_ram1
# (pins west). The SRAM pins are 24 nm squares on the macro's M4 grid; an SRAM origin off the
# top's M4 pitch left the router no path into its pins (DRT-0255), so every SRAM hangs from an
# M4 pitch.
proc on_pitch {y} { return [expr {$y - $y % $::pitch_y}] }
set ::pitch_y $pitch_y
set centre [snap [expr {([$core xMin] + [$core xMax]) / 2}] $site_width]
set gap [snap [microns $::env(RXBF_LOGIC_GAP)] $site_width]
set back [snap [microns 2.0] $site_width]
set snapshot [[dict get $srams snapshot_ram0] getMaster]
set covariance [[dict get $srams covariance_ram0] getMaster]
set coefficient [[dict get $srams coefficient_ram] getMaster]

set top [on_pitch [expr {[$core yMax] - [$covariance getHeight]}]]
set west_back [expr {$centre - $back / 2}]
set east_back [expr {$centre + $back / 2}]
place_macro_at [dict get $srams covariance_ram0] [snap [expr {$west_back - [$covariance getWidth]}] $site_width] $top R0
place_macro_at [dict get $srams covariance_ram1] [snap $east_back $site_width] $top MY
# Keep a 2 um gap under covariance_ram0: its lowest pin (rd_out[0]) lies 48 nm above its bottom edge,
# within M4 spacing of the SRAM obstruction below when the two abut.
set below [on_pitch [expr {$top - [microns 2.0] - [$coefficient getHeight]}]]
place_macro_at [dict get $srams coefficient_ram] [snap [expr {$west_back - [$covariance getWidth]}] $site_width] $below R0

set top [on_pitch [expr {[$core yMax] - [$snapshot getHeight]}]]
set west_edge [expr {[[[dict get $srams covariance_ram0] getBBox] xMin] - $gap - [$snapshot getWidth]}]
set east_edge [expr {[[[dict get $srams covariance_ram1] getBBox] xMax] + $gap}]
place_macro_at [dict get $srams snapshot_ram0] [snap $west_edge $site_width] $top MY
place_macro_at [dict get $srams snapshot_ram1] [snap $east_edge $site_width] $top R0

# Require every SRAM above the channel over the tiles
set tile_top [[[dict get $tiles tile0] getBBox] yMax]
foreach name [dict keys $srams] {
    set box [[dict get $srams $name] getBBox]
    if {[$box yMin] < $tile_top + [microns $::env(RXBF_CHANNEL)]} {
        error "macros: $name reaches into the channel over the tiles"
    }
}

# Block placement around every macro
set keepout [microns $::env(RXBF_MACRO_KEEPOUT)]
foreach inst [concat [dict values $tiles] [dict values $srams]] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}

write_db $::env(RESULTS_DIR)/2_2_floorplan_macro.odb
