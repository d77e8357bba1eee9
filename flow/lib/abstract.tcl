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

# Written with no output load, then set onto the arrivals as the routed views are (views.tcl)
source $::env(RXBF_ROOT)/flow/lib/early_arcs.tcl
set sdc_loads [views_output_loads]
set_load 0 [all_outputs]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {![string match 3_* $::env(RXBF_STAGE_DB)]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner $view_file

unset_timing_derate
set side [expr {$view_corner eq "fast" ? "min" : "max"}]
set measurements [list [list 0 [views_output_arrivals $side]]]
foreach scale {1 2 3 6} {
    dict for {port load} $sdc_loads { set_load [expr {$scale * $load}] [get_ports $port] }
    estimate_parasitics -placement
    lappend measurements [list $scale [views_output_arrivals $side]]
}
views_set_arcs $view_file $sdc_loads $measurements $side
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: $::env(DESIGN_NAME) $view_corner view from $::env(RXBF_STAGE_DB)"
