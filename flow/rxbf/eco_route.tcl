# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RXBF_LEVEL_DIR)/final.tcl

set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# Extract the routed wires, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef

proc read_routed_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
read_routed_parasitics $eco_dir/routed.spef

proc report_eco {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -violators
}
report_eco "routed database"

# Record every signal net's pins and their places
proc net_signature {net} {
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Legalise new and resized cells only
proc legalise_changed {masters} {
    set block [ord::get_db_block]
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        } else {
            incr changed
        }
    }
    puts "eco: $changed new or resized cells to place"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Buffer the scan inputs, which the chain stitching tied straight to a flop after buffer_ports ran
#
# This comes before the global routes are built, because inserting a buffer while incremental
# global routing is on stops in the detailed placer (SIGFPE in pointOffMacro).
remove_fillers
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set net [$port getNet]
    set buffered 1
    foreach load [$net getITerms] {
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name eco_buffer_[string map {[ _ ] {}} [$port getName]]
}
legalise_changed $masters

# Route the design globally again, for the guides of the nets that the repair changes
#
# Untouched nets keep the extracted parasitics, read again over the estimate. Changed nets are
# estimated from placement: on a routed database the global router's trees of some nets reach only
# part of their pins, and the resizer stops on those (RSZ-0074).
log_cmd pin_access
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -placement
read_routed_parasitics $eco_dir/routed.spef
report_eco "extracted parasitics over the global routes"
global_route -start_incremental

# Repair slew, then setup, then hold, with room for the spread to sign-off's extraction
repair_design -slew_margin 10
repair_timing -setup -setup_margin 8 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 8 -setup_margin 0 -verbose

legalise_changed $masters
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets and fill the rows again
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $eco_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/eco.spef
read_routed_parasitics $eco_dir/eco.spef
report_eco "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
