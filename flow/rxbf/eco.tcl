# Top repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the nets of a built tree that clock registers, following its buffers from the root net
proc register_leaves {root} {
    set leaves {}
    set ::tree_parent [dict create [$root getName] ""]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                        dict set ::tree_parent [[$output getNet] getName] $net
                    }
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM clock pin on the nearest register leaf of its own clock net's tree
foreach item $::sram_clock_pins {
    lassign $item name root_name
    set pin [[$block findInst $name] findITerm clk]
    lassign [centre [$pin getBBox]] x y
    set root [$block findNet $root_name]
    set best $root
    set best_distance -1
    foreach net [register_leaves $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [centre [[$driver getInst] getBBox]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }

    # Repeat the clock every 50 um on the way to an SRAM far from any register, and start the
    # repeaters as many levels up the tree as they add, so that the SRAM is clocked with the leaf.
    set stages [expr {int(double($best_distance) / $dbu / 50.0)}]
    for {set level 0} {$level < $stages} {incr level} {
        set parent [dict get $::tree_parent [$best getName]]
        if {$parent eq "" || $parent eq $root} break
        set best $parent
    }
    set net $best
    if {$stages > 0} {
        foreach leaf_pin [$best getITerms] {
            if {[$leaf_pin isOutputSignal]} { set driver $leaf_pin }
        }
        lassign [centre [[$driver getInst] getBBox]] from_x from_y
        set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        set prefix [string map {. _} $name]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set inst [odb::dbInst_create $block $buffer ${prefix}_clock_repeater_$stage]
            set fraction [expr {double($stage) / ($stages + 1)}]
            $inst setLocation [expr {int($from_x + ($x - $from_x) * $fraction)}] [expr {int($from_y + ($y - $from_y) * $fraction)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block ${prefix}_clock_$stage]
            $net setSigType CLOCK
            [$inst findITerm Y] connect $net
        }
    }
    $pin connect $net
    puts [format "eco: %s clk on %s (tree of %s), %.1f um from its driver, %d repeaters" $name [$best getName] \
        $root_name [expr {double($best_distance) / $dbu}] $stages]
}
global_connect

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
