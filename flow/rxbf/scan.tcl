# Top scan chains

source $::env(RXBF_ROOT)/flow/lib/scan.tcl

# The lane feeders go into the south strip first, so that the chains are stitched where they lie
source $::env(RXBF_LEVEL_DIR)/feeders.tcl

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

# Buffer each scan_in port, since the port buffers were placed before the chains were stitched
set buffer_master [[ord::get_db] findMaster $::env(RXBF_SCAN_BUFFER)]
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$bterm getNet]
    set net [odb::dbNet_create $block "scan_chain${chain}_in"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_in_buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $buffer setPlacementStatus PLACED
}
puts "scan: 16 scan_in ports buffered"

# Connect the supply pins of cells added since the grid
global_connect
