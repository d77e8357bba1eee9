# Top pins

source $::env(RXBF_ROOT)/flow/lib/pins.tcl

set die [[ord::get_db_block] getDieArea]
proc tile_span {index from to} {
    set box [[[ord::get_db_block] findInst "tile$index"] getBBox]
    set die [[ord::get_db_block] getDieArea]
    set low [expr {[$box xMin] + $from * [$box getDX]}]
    set high [expr {[$box xMin] + $to * [$box getDX]}]
    return [list [expr {double($low - [$die xMin]) / [$die dx]}] [expr {double($high - [$die xMin]) / [$die dx]}]]
}

# Place each lane's sixteen pins under its tile, I byte then Q byte, LSB first
for {set lane 0} {$lane < 8} {incr lane} {
    pin_group south $::env(RXBF_PIN_LAYER_V) [pin_bus s_axis_tdata [expr {16 * $lane + 15}] [expr {16 * $lane}]] \
        {*}[tile_span $lane 0.3 0.7]
}

# Place control, clock and reset, then the beam stream, between lane 3 and lane 4
lassign [tile_span 4 0.0 0.28] - beam_to
set centre 0.5
pin_group south $::env(RXBF_PIN_LAYER_V) [list s_axis_tvalid s_axis_tlast {s_axis_tuser[0]} {s_axis_tuser[1]} clk rst_n] \
    [expr {$centre - 0.006}] [expr {$centre + 0.001}]
pin_group south $::env(RXBF_PIN_LAYER_V) [concat [pin_bus m_axis_tdata 63] m_axis_tvalid [pin_bus m_axis_tuser 1]] \
    [expr {$centre + 0.002}] $beam_to

# Place each chain's scan pins above its tile
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [expr {$chain / 2}]
    set half [expr {($chain % 2) * 0.5}]
    pin_group north $::env(RXBF_PIN_LAYER_V) [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        {*}[tile_span $tile [expr {$half + 0.1}] [expr {$half + 0.4}]]
}

# Place scan_en at the middle of the north edge
pin_group north $::env(RXBF_PIN_LAYER_V) scan_en 0.499 0.501
