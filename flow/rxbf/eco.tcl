# Top repair after the clock tree

set block [ord::get_db_block]

# Collect leaf nets of the register tree
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        if {[[$pin getMTerm] getName] eq "CLK" && [string match {SDF*} [$master getName]]} { incr registers }
    }
    if {$driver ne "" && $registers > 0} {
        set box [$driver getBBox]
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $leaves]} { error "eco: no leaf net of the register tree found" }

# Hang each SRAM clock pin on the nearest leaf
foreach item $::sram_clock_pins {
    lassign $item name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "eco: %s clk on %s, %.1f um from its driver" $name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
