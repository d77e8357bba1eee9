# Tile floorplan

source $::env(RXBF_ROOT)/flow/lib/scan.tcl

# Swap in scan flops from the start, so that sizing and placement see their area
scan_swap_flops scan_en
