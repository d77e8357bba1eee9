# rxbf constraints

# Sign-off names the mode. The flow reads the file without one and gets the func clock with scan_en
# left free, so that the scan enable tree and the shift paths are buffered and repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {flow func shift}} { error "rxbf.sdc: unknown mode '$mode'" }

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

# The SRAM views are typical only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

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

# Transition limit on every pin, the tiles' and SRAMs' included
#
# The cells' Liberty views limit each input to 320 ps, but the tile's timing view carries no limit
# on its pins, so neither repair nor sign-off looked at the nets into the tiles: in top-route-4b,
# 140 tile input pins were over 320 ps at SS, up to 711.7 ps on tile7's cal_reference[3], a 280 um
# net of 50 fF on one BUFx3 over four tiles. Behind each such pin is the tile's own first cell
# (a BUFx2 within 2 um of the pin there), which sees the same slew. The design-wide limit gives
# those pins the cells' own 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress stream
set_input_delay {*}$outside -max 376 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]

# Beam stream
set_output_delay {*}$outside -max 424 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*]}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*]}]

# Reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and goes only to the two-flop synchroniser, whose first stage
# may go metastable by design. The bound keeps the pin-to-first-stage wire within one cycle, so
# that a release is seen within the synchroniser's latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The pin has no timing relation to clk, so there is no hold requirement on it.
set_false_path -hold -from [get_ports rst_n]

# Scan ports
#
# The tester drives scan_in and strobes scan_out at 40% of the period outside the pins, and holds
# them for no time after the edge (min 0), so that hold stays checked on both.
set scan_budget [expr {round(0.4 * $clk_period)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
if {$mode eq "flow"} {
    # The flow times scan_en at the func period only to get it buffered and hold-repaired. Its real
    # setup window is the shift period, ten times longer, so the flow gives it the whole cycle.
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
