# Block views for one corner

# Load one corner only: with several loaded, every view gets the slow clock-to-output.
set view_corner $::env(RXBF_VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RXBF_STAGE_DB)

# Read the constraints without the clock driver, which the model would add to every arc
set ::env(RXBF_VIEW_SDC) 1
read_sdc $::env(RXBF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![string match 3_* $::env(RXBF_STAGE_DB)]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: $::env(DESIGN_NAME) $view_corner view from $::env(RXBF_STAGE_DB)"
