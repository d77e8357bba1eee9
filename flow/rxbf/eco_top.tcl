# Top timing ECO: the shared ECO script, with pin access found again before its detailed route
#
# On the top, the ECO's detailed route stopped with DRT-1231 on a pin that no edit had touched
# (readback.stage3_snapshot1[118]/SI, top-route-2c), since the router kept the access points found
# before the edits. The clock balance on routed wires met the same stop and passes it with
# pin_access (flow/rxbf/eco_clock.tcl). The tile's ECO has not met it, so the shared script stands
# unchanged and the top wraps its detailed route.
rename detailed_route rxbf_stock_detailed_route
proc detailed_route {args} {
    pin_access
    rxbf_stock_detailed_route {*}$args
}
source $::env(RXBF_ROOT)/flow/lib/eco_route.tcl
