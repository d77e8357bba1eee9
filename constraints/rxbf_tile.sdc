# rxbf_tile constraints

# Sign-off names the mode. The flow reads the file without one and gets the func clock with scan_en
# left free, so that the scan enable tree and the shift paths are buffered and repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {flow func shift}} { error "rxbf_tile.sdc: unknown mode '$mode'" }

# Clock
set clk_period 941
if {$mode eq "shift"} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {$mode eq "func"} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: hold scan_en at 1 on the flip-flops' SE pins, not at the port. A constant 1 on an
    # ICG's SE pin disables its rising CLK to GCLK arc in OpenSTA, which would leave every gated
    # register unclocked; the gates' SE pins therefore stay live and are timed from scan_en.
    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
}

# Drivers and loads
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::env(RXBF_VIEW_SDC)]} {
    # Timing views are written without a clock driver, so that the model's arcs do not include it.
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
#
# Every port other than scan_out is a register inside the tile, and its far end is a register in
# the top's south strip or north channel, or in the neighbour tile across a 6 um gap. No path
# crosses more than 12 um of channel and a few um of strip. Late values at SS with 5% derate:
#
#   launch clock to QN (SDFHx2, 4 fF)      55 ps, RVT up to 70 ps
#   one BUFx4 and up to 20 um of wire      35 ps
#   capture setup                          31 ps
#   arrival spread around the mean         30 ps (the sign-off window for port registers)
#
#   input  max = 70 + 35 + 30 = 135, times 1.05, rounded up to 150 ps
#   output max = 35 + 31 + 30 = 96,  times 1.05, rounded up to 110 ps
#
# Early values at FF: clock to QN is at least 28 ps against the same 30 ps spread, so inputs
# get min 0. An output may see its capture clock 30 ps late, so outputs must hold for 30 ps
# (min -30). The scan ports take the top's scan pin budget (40% of the period) plus 200 ps for
# up to 250 um of buffered wire between the north edge and the tile.

set south_ports [get_ports {rst_n lane_data[*] lane_valid lane_kind[*] lane_last lane_commit psum_valid
                            psum_beam0_i[*] psum_beam0_q[*] psum_beam1_i[*] psum_beam1_q[*]}]
set north_ports [get_ports {tile_id[*] coef_valid coef_address[*] coef_data[*] cal_reference[*] cal_valid
                            cal_sample[*] cal_error[*]}]
set halo_ports  [get_ports {halo_west_in[*] halo_west_out[*] halo_east_in[*] halo_east_out[*]}]
set data_ports  [concat $south_ports $north_ports $halo_ports]

set_input_delay {*}$outside -max 150 [get_ports $data_ports -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports $data_ports -filter "direction == input"]
set_output_delay {*}$outside -max 110 [get_ports $data_ports -filter "direction == output"]
set_output_delay {*}$outside -min -30 [get_ports $data_ports -filter "direction == output"]

# Partial sums
#
# The partial sums are the exception to the short wires above: at the top they cross up to 300 um
# of the south strip and four carry-save levels into the beam adder (top-route-1 missed setup there
# with 417 ps from the tile's clk pin to psum_beam1_q[6] and a 134 ps slew). Give them the load of
# that wire and keep clock to port within 150 ps of the port registers' clock.
set psum_ports [get_ports {psum_valid psum_beam0_i[*] psum_beam0_q[*] psum_beam1_i[*] psum_beam1_q[*]}]
set_load 20 $psum_ports
set_output_delay {*}$outside -max [expr {$clk_period - 28 - 150}] $psum_ports

set scan_budget [expr {round(0.4 * $clk_period) + 200}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
