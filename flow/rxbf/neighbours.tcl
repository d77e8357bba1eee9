# Room and wires beside an ECO's new or moved cells
#
# The detailed router stopped with DRT-1231 (a pin without an access point) on a pin that no
# edit had touched, beside a new cell: readback.stage3_snapshot1[97]/SI (top-route-3b) and
# rls_engine.inverse_lambda_setting[1]/SE (top-route-4), the second after pin_access had been run
# again. Routing the neighbours' nets afresh lets the router find new access to their pins.
# Clock nets are left alone, so that the balanced tree keeps its wires.
proc clear_neighbour_wires {insts margin_x margin_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set dx [expr {int($margin_x * $dbu)}]
    set dy [expr {int($margin_y * $dbu)}]

    # Sort every cell into 10 um squares
    set step [expr {10 * $dbu}]
    set squares [dict create]
    foreach other [$block getInsts] {
        set box [$other getBBox]
        for {set i [expr {[$box xMin] / $step}]} {$i <= [$box xMax] / $step} {incr i} {
            for {set j [expr {[$box yMin] / $step}]} {$j <= [$box yMax] / $step} {incr j} {
                dict lappend squares "$i $j" $other
            }
        }
    }

    # Collect the signal nets of cells within the margins
    set nets [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $dx}]
        set y0 [expr {[$box yMin] - $dy}]
        set x1 [expr {[$box xMax] + $dx}]
        set y1 [expr {[$box yMax] + $dy}]
        for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
            for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
                if {![dict exists $squares "$i $j"]} continue
                foreach other [dict get $squares "$i $j"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }

    # Take their wires off
    set cleared 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Legalise new cells one site clear of their neighbours
#
# Routing the neighbours afresh did not help (top-route-4): the pad abutting
# rls_engine.inverse_lambda_setting[1] left its SE pin without any access point. The cells to
# place are the PLACED ones; every other cell is LOCKED by the caller.
proc legalise_apart {insts} {
    set names [lmap inst $insts {$inst getName}]
    if {[llength $names]} {
        set_placement_padding -instances [get_cells $names] -left 1 -right 1
    }
    detailed_placement
    if {[llength $names]} {
        set_placement_padding -instances [get_cells $names] -left 0 -right 0
    }
}

# Take the wires off the nets of pins that a router run before found without access
#
# The balance's detailed route on top-route-4 stopped with DRT-1231 on
# rls_engine.inverse_lambda_setting[1]/SE, far from any new cell and with padding around the new
# cells. The stage then records the pin and runs again with that pin's net routed afresh. The file
# holds one instance/pin a line, as the router printed it.
proc clear_listed_pin_wires {path} {
    if {![file exists $path]} { return 0 }
    set block [ord::get_db_block]
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set cleared 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        set slash [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "no instance for the listed pin $line" }
        set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on the listed pin $line" }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "neighbours: [$net getName] on $line routed afresh"
    }
    return $cleared
}
