# Top scan chains

source $::env(RXBF_ROOT)/flow/lib/scan.tcl

set block [ord::get_db_block]

# Find the reset synchroniser stages, which must stay in order on one chain
set first ""
set second ""
foreach inst [scan_flops] {
    if {[string match *synchroniser.first_stage* [$inst getName]]} { set first $inst }
    if {[string match *synchroniser.second_stage* [$inst getName]]} { set second $inst }
}
if {$first eq "" || $second eq ""} { error "scan: reset synchroniser stages not found" }

# Cut the top's own flops into sixteen groups, west to east; the first stage joins its second
set flops {}
foreach inst [scan_flops] {
    if {$inst ne $first} { lappend flops [list [lindex [scan_center $inst] 0] $inst] }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / 16.0))}]

# Stitch each chain: one tile chain, then its group of top flops
for {set chain 0} {$chain < 16} {incr chain} {
    set tile [$block findInst "tile[expr {$chain / 2}]"]
    set pin [expr {$chain % 2}]
    set group [lmap item [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $item 1 }]
    set order [scan_serpentine $group 2]
    if {$second in $order} { set order [scan_keep_pair $order $first $second] }
    set elements [concat [list [list $tile "scan_in\[$pin\]" "scan_out\[$pin\]"]] $order]
    scan_connect_chain "scan_chain$chain" "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
}

# Connect the supply pins of cells added since the grid
global_connect
