# Top clock balance and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the tree as built, before balancing
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] balance.tcl]

# Pad every branch up to the latest one of the built tree; SRAMs stay early by their margin
#
# The target is fixed in the first round. Later rounds only top up the branches still short of
# it, with the pad delay measured in the round before.
set pad_delay $::env(RXBF_CLOCK_PAD_DELAY)
set target ""
set padded {}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set latest 0.0
    foreach item $arrivals {
        lassign $item kind name pin effective
        if {$kind ne "sram" && $effective > $latest} { set latest $effective }
    }

    # Measure what one pad added in the round before
    set gains {}
    foreach item $arrivals {
        lassign $item kind name pin effective
        if {[dict exists $padded $name]} {
            lassign [dict get $padded $name] before count
            lappend gains [expr {($effective - $before) / $count}]
        }
    }
    if {[llength $gains]} {
        set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        puts [format "eco: round %d, one pad adds %.1f ps" $round $pad_delay]
    }
    if {$target eq ""} { set target $latest }

    set padded {}
    set added 0
    foreach item $arrivals {
        lassign $item kind name pin effective offset
        set goal [expr {$target - $offset}]
        set count [expr {int(round(($goal - $effective) / $pad_delay))}]
        puts [format "eco: round %d %-8s %-40s at %6.1f ps, goal %6.1f ps, %d pads" $round $kind $name \
            $effective $goal $count]
        if {$count > 0} {
            pad_pin $pin $count [branch_tag $round $name]
            dict set padded $name [list $effective $count]
            incr added $count
        }
    }
    puts [format "eco: round %d, target %.1f ps, %d pad buffers added" $round $target $added]
    if {!$added} break
}
detailed_placement
estimate_parasitics -placement

# Repair setup and hold with the balanced tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
