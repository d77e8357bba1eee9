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

# The writer counts each output's set_load into its tables, so the view is written with none
# (flow/lib/early_arcs.tcl). Loads are set before the parasitics are read, since the timer times
# a later load wrongly until they are read again.
source $::env(RXBF_ROOT)/flow/lib/early_arcs.tcl
set sdc_loads [views_output_loads]
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $view_dir
set view_file $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner $view_file

# Correct the clock insertion for hardened blocks
#
# The writer's clock_tree_path figures leave out a hardened block's own insertion where a block's
# clock pin is the earliest or latest sink: the top's views read exactly the tile's
# max_clock_tree_path low at each corner (213.21 ps at SS, top-route-2c) and its min fall at SS
# (174.61 ps, top-route-3b), the maximum even below the minimum. The arrivals with macros' own
# insertion, without the derates as the writer times, replace them where the two differ.
unset_timing_derate
sta::with_output_to_variable text { report_clock_latency -include_internal_latency -clock clk -digits 5 }
set measured {}
set edge ""
foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
        dict set measured min $edge $low
        dict set measured max $edge $high
        set edge ""
    }
}
if {[dict size [dict get $measured min]] != 2} { error "views: report_clock_latency gives no rise and fall latency" }
set channel [open $view_file]
set library [read $channel]
close $channel
set template {(timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\);\s*\}\s*cell_fall\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")([-0-9.eE+]+)(")}
foreach side {min max} {
    set pattern [string map [list SIDE $side] $template]
    if {![regexp $pattern $library -> head rise middle fall tail]} { error "views: no ${side}_clock_tree_path on clk in $view_file" }
    set new_rise [dict get $measured $side rise]
    set new_fall [dict get $measured $side fall]
    if {abs($rise - $new_rise) > 0.01 || abs($fall - $new_fall) > 0.01} {
        puts [format "views: %s_clock_tree_path %.2f and %.2f ps replaced by %.2f and %.2f ps" $side $rise $fall $new_rise $new_fall]
        regsub $pattern $library "\\1${new_rise}\\3${new_fall}\\5" library
    }
}
set channel [open $view_file w]
puts -nonewline $channel $library
close $channel

# Set the clock-to-output tables onto the routed arrivals, with no load and at one, two, three and
# six times the SDC's loads (the top's nets on the tile's outputs reached 5.7 and 2.5 times them in
# top-8): the earliest in the fast view, which times hold at the level above, and the latest
# otherwise
set side [expr {$view_corner eq "fast" ? "min" : "max"}]
set measurements [list [list 0 [views_output_arrivals $side]]]
foreach scale {1 2 3 6} {
    dict for {port load} $sdc_loads { set_load [expr {$scale * $load}] [get_ports $port] }
    read_spef $::env(RESULTS_DIR)/6_final.spef
    lappend measurements [list $scale [views_output_arrivals $side]]
}
views_set_arcs $view_file $sdc_loads $measurements $side
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
puts "views: $::env(DESIGN_NAME) $view_corner view from 6_final.odb and 6_final.spef"
