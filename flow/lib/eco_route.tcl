# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Read the constraints with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "eco: before"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routing for changes
remove_fillers
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental
# Repair setup with 15 ps of room for the spread between this extraction and sign-off's. The
# resizer cannot buffer on guides read back from a file (RSZ-0074), so the ECO only swaps Vt and
# sizes cells up, and adds no net.
repair_timing -setup -setup_margin 15 -sequence "vt_swap,sizeup" -skip_buffer_removal -skip_gate_cloning -verbose
detailed_placement

# Unroute every net of a cell that was added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# Route the touched nets and fill again
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "eco: after"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
