# Tile pins

source $::env(RXBF_ROOT)/flow/lib/pins.tcl

# Place the south edge: partial sums either side of the lane group, clk in the middle
set south [concat \
    [pin_bus psum_beam0_i 24] [pin_bus psum_beam0_q 24] \
    rst_n lane_valid [pin_bus lane_kind 1] lane_last lane_commit \
    [pin_bus lane_data 7] clk [pin_bus lane_data 15 8] \
    psum_valid [pin_bus psum_beam1_i 24] [pin_bus psum_beam1_q 24]]
pin_group south $::env(RXBF_PIN_LAYER_V) $south 0.02 0.98

# Place the north edge: coefficient bus west, calibration east, one scan chain in each half
set north [concat \
    {scan_in[0]} coef_valid [pin_bus coef_address 7] [pin_bus coef_data 23] [pin_bus tile_id 2] scan_en {scan_out[0]} \
    {scan_in[1]} [pin_bus cal_reference 19] cal_valid [pin_bus cal_sample 15] [pin_bus cal_error 21] {scan_out[1]}]
pin_group north $::env(RXBF_PIN_LAYER_V) $north 0.02 0.98

# Pair the halo pins: each bit leaves at the height where the neighbour takes it in
set slots [pin_slots west $::env(RXBF_PIN_LAYER_H) 64 0.1 0.9]
for {set bit 0} {$bit < 32} {incr bit} {
    set low [lindex $slots [expr {2 * $bit}]]
    set high [lindex $slots [expr {2 * $bit + 1}]]
    pin_place west $::env(RXBF_PIN_LAYER_H) [list "halo_west_in\[$bit\]" "halo_west_out\[$bit\]"] [list $low $high]
    pin_place east $::env(RXBF_PIN_LAYER_H) [list "halo_east_out\[$bit\]" "halo_east_in\[$bit\]"] [list $low $high]
}
