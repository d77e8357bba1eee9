# Top timing ECO: the shared ECO script, with pin access found again before its detailed route
# and the new cells kept one site clear of their neighbours, whose nets are routed afresh
#
# On the top, the ECO's detailed route stopped with DRT-1231 on a pin that no edit had touched
# (readback.stage3_snapshot1[118]/SI, top-route-2c), since the router kept the access points found
# before the edits. The clock balance on routed wires met the same stop. The tile's ECO has not
# met it, so the shared script stands unchanged and the top wraps its detailed route.
source [file join [file dirname [info script]] neighbours.tcl]
source [file join [file dirname [info script]] legalise.tcl]
rename detailed_placement rxbf_stock_detailed_placement
proc detailed_placement {args} {
    set placed [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
    set names [lmap inst $placed {$inst getName}]
    if {[llength $names]} { set_placement_padding -instances [get_cells $names] -left 1 -right 1 }
    rxbf_stock_detailed_placement {*}$args
    if {[llength $names]} { set_placement_padding -instances [get_cells $names] -left 0 -right 0 }
}
rename detailed_route rxbf_stock_detailed_route
proc detailed_route {args} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells $name] || [dict get $::cells $name] ne [cell_signature $inst]} { lappend changed $inst }
    }
    set cleared [clear_neighbour_wires $changed 1.0 0.3]
    puts "eco: wires of $cleared nets beside [llength $changed] new or moved cells taken off"
    clear_listed_pin_wires $::eco_dir/access_pins.txt
    pin_access
    rxbf_stock_detailed_route {*}$args
}

# Before the setup repair: lane-feeder cells beside their tile moved back under it
# (flow/rxbf/strays.tcl), then pads in front of the clock pins of registers that miss setup beyond
# what the repair's Vt swaps and sizing can take back (flow/rxbf/skew.tcl). The move runs in the
# round's first repair call and the pads in its first setup repair, once each, after the round has
# recorded every cell and net, so that it legalises them and routes their nets.
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] skew.tcl]
source [file join [file dirname [info script]] strays.tcl]
rename repair_timing rxbf_unskewed_repair_timing
proc repair_timing {args} {
    if {![info exists ::rxbf_strays_moved]} {
        set ::rxbf_strays_moved 1
        if {[feeder_strays]} {
            estimate_parasitics -placement
            read_corner_parasitics $::eco_dir/routed.spef
        }
    }
    if {"-setup" in $args && ![info exists ::rxbf_skewed]} {
        set ::rxbf_skewed 1
        skew_rounds [expr {$::setup_margin * 1e12}] [expr {$::hold_margin * 1e12}] \
            {read_corner_parasitics $::eco_dir/routed.spef}
    }
    return [rxbf_unskewed_repair_timing {*}$args]
}
source $::env(RXBF_ROOT)/flow/lib/eco_route.tcl
