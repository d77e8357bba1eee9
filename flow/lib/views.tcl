# Hand-off timing view of the routed block for one corner

# Load one corner only: with several loaded, every view gets the slow clock-to-output.
set view_corner $::env(RXBF_VIEW_CORNER)
set view_dir $::env(RXBF_VIEW_DIR)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without a driving cell on the clock, which the model would add to every arc
set ::env(RXBF_VIEW_SDC) 1
read_sdc $::env(RXBF_SDC)

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $view_dir
write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
puts "views: $::env(DESIGN_NAME) $view_corner view from 6_final.odb and 6_final.spef"
