# Tile scan chains

source $::env(RXBF_ROOT)/flow/lib/scan.tcl

# Split the flops: chain 0 takes the west half and chain 1 the east half
set flops {}
foreach inst [scan_flops] { lappend flops [list [lindex [scan_center $inst] 0] $inst] }
set flops [lsort -integer -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set west [lmap item [lrange $flops 0 [expr {$half - 1}]] { lindex $item 1 }]
set east [lmap item [lrange $flops $half end] { lindex $item 1 }]

scan_connect_chain scan_chain0 {scan_in[0]} {scan_out[0]} [scan_serpentine $west 4]
scan_connect_chain scan_chain1 {scan_in[1]} {scan_out[1]} [scan_serpentine $east 4]

# Connect the supply pins of cells added since the grid
global_connect
