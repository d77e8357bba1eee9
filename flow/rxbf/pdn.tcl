# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Centre the M8 and M9 mesh on the die
#
# Each pair of straps (VSS, then VDD 2 um on) carries a row or column of bumps, and a 16 um pad must
# end 4 um inside the die. Place the pairs every 25 um between those limits with equal margins, so
# that scripts/bumps.py can centre every pad on a crossing of its own supply's straps.
set mesh_pitch 25.0
set mesh_width 1.6
set mesh_spacing 0.4
proc mesh_offset {low high origin pitch pair} {
    set reach [expr {8.0 + 4.0 + $pair / 2}]
    set span [expr {$high - $low - 2 * $reach}]
    set first [expr {$low + $reach + fmod($span, $pitch) / 2}]
    return [format %.3f [expr {$first - $pair / 2 - $origin}]]
}
set mesh_pair [expr {$mesh_width + $mesh_spacing}]
set mesh_x [mesh_offset [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}] $mesh_pitch $mesh_pair]
set mesh_y [mesh_offset [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] $mesh_pitch $mesh_pair]
puts "pdn: M9 mesh offset $mesh_x um, M8 mesh offset $mesh_y um from the core origin"

# Build rails to M5 and M6 for the strip and north region, M7 straps over all, an M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts from the default array stand 34 nm apart, under the 45 nm spacing rule of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts need the wider pitch, or the GDS wires check fails.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M5 pins to the M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rxbf_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M6}

# Strap each SRAM's M4 stripes to M6
#
# The M6 straps run along the SRAMs' M4 stripes and never cross them, so each SRAM gets M5 pairs
# every 2 um over its body. The pairs stay 1 um clear of the signal pin column on the SRAM's west
# edge (east when mirrored), or the router finds no way into those pins (DRT-0255).
set sram_pitch 2.0
set sram_pair [expr {0.12 + 0.072 + 0.12}]
set sram_clearance 1.0
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram_256x64 fakeram7_256x32}} continue
    set box [$inst getBBox]
    set width [expr {[$box getDX] / double($dbu)}]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set usable [expr {$width - $sram_clearance - 0.3}]
    set pairs [expr {int(($usable - $sram_pair) / $sram_pitch) + 1}]
    set extent [expr {($pairs - 1) * $sram_pitch + $sram_pair}]
    set offset [expr {$pins_east ? $width - $sram_clearance - $extent : $sram_clearance}]
    set grid sram[incr sram_count]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch \
        -offset [format %.3f $offset] -number_of_straps $pairs
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    puts "pdn: [$inst getName] gets $pairs M5 pairs from [format %.3f $offset] um"
}
