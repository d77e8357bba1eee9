# Top detailed routing settings

# Clear the SRAM pin columns
#
# The SRAM grid's M5 straps start from the macro's origin, so on a mirrored SRAM the last pair lies
# over the signal pins at its edge, and the router finds no path into them (DRT-0255). Cut the
# straps and their vias within 0.3 um of a pin column; the SRAM keeps its other straps.
set block [ord::get_db_block]
set margin [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
set removed 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set left ""
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$pin getBBox]
        if {$left eq ""} {
            lassign [list [$box xMin] [$box xMax]] left right
        } else {
            set left [expr {min($left, [$box xMin])}]
            set right [expr {max($right, [$box xMax])}]
        }
    }
    set outline [$inst getBBox]
    set left [expr {$left - $margin}]
    set right [expr {$right + $margin}]
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] <= $left || [$box xMin] >= $right} continue
                if {[$box yMax] < [$outline yMin] || [$box yMin] > [$outline yMax]} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {"M5" ni $layers} continue
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "route: $removed supply shapes cut over SRAM pin columns"
