# Top clock trunk

# Estimate clock wires on M5 instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set ::trunk_master [$db findMaster $::env(RXBF_CLOCK_TRUNK)]
set ::pad_master [$db findMaster $::env(RXBF_CLOCK_PAD)]
set ::sram_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::repeat [expr {int($::env(RXBF_CLOCK_REPEAT) * $dbu)}]

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Place a buffer at a point, driven from one net and driving a new one
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [clock_net $name]
    [$inst findITerm Y] connect $output
    return $output
}

# Run a wire from one point to another, repeated so that no segment is longer than the repeat
# distance, and end it in a buffer at the far point
proc wire_stages {from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    return [expr {max(1, int(ceil(double($length) / $::repeat)))}]
}
proc clock_wire {name from_x from_y to_x to_y input} {
    set stages [wire_stages $from_x $from_y $to_x $to_y]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set suffix [expr {$stage == $stages ? "" : "_r$stage"}]
        set net [clock_buffer $name$suffix $::trunk_master \
            [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}] $net]
    }
    return $net
}

# Add a chain of pad buffers beside a point
proc clock_pads {name count x y input} {
    set net $input
    for {set pad 1} {$pad <= $count} {incr pad} {
        set net [clock_buffer ${name}_pad$pad $::pad_master $x $y $net]
    }
    return $net
}

# Find the tiles, the SRAMs and the clock sinks
set clock [$block findNet clk]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rxbf_tile"} { dict set tiles [$inst getName] $inst }
    if {[string match fakeram* $master]} { lappend srams $inst }
}
proc middle {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }
set tile_box [[dict get $tiles tile0] getBBox]
set tile_bottom [$tile_box yMin]
set tile_top [$tile_box yMax]
set strip_y [expr {([$core yMin] + $tile_bottom) / 2}]
set port [lindex [[$block findBTerm clk] getBPins] 0]
lassign [middle [$port getBBox]] port_x port_y

# Take the tile's own insertion delay to its registers from its slow view
set view [open $::env(RXBF_TILE_VIEW_SLOW)]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text -> tile_insertion]} {
    error "clock: the tile view gives no max_clock_tree_path on clk"
}

# Build the trunk along the south strip: a root at the centre, halves, quarters and a point
# under each tile, with equal wire from the root to every tile
set leaf_x {}
for {set index 0} {$index < 8} {incr index} {
    lappend leaf_x [lindex [middle [[dict get $tiles tile$index] getBBox]] 0]
}
set quarter_x {}
for {set index 0} {$index < 4} {incr index} {
    lappend quarter_x [expr {([lindex $leaf_x [expr {2 * $index}]] + [lindex $leaf_x [expr {2 * $index + 1}]]) / 2}]
}
set half_x [list [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}] [expr {([lindex $quarter_x 2] + [lindex $quarter_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

set sinks [$clock getITerms]
set root_net [clock_wire clktrunk_root $port_x $port_y $root_x $strip_y $clock]

# Split the root into one buffer for each branch
#
# One root net across both halves and the north branch was a long wire, which the tree builder's
# wire repair buffered on one side only, so tile0's trunk ran 91 ps behind tile4's after extraction
# (top-route-2a). With a buffer of its own at the root, each branch is a one-sided wire.
set branch_nets {}
foreach branch {west east north} {
    dict set branch_nets $branch [clock_buffer clktrunk_split_$branch $::trunk_master $root_x $strip_y $root_net]
}
set half_nets {}
foreach index {0 1} x $half_x branch {west east} {
    lappend half_nets [clock_wire clktrunk_half$index $root_x $strip_y $x $strip_y [dict get $branch_nets $branch]]
}
set quarter_nets {}
foreach index {0 1 2 3} x $quarter_x {
    lappend quarter_nets [clock_wire clktrunk_quarter$index [lindex $half_x [expr {$index / 2}]] $strip_y $x $strip_y \
        [lindex $half_nets [expr {$index / 2}]]]
}
set tile_nets {}
foreach index {0 1 2 3 4 5 6 7} x $leaf_x {
    lappend tile_nets [clock_wire clktrunk_tile$index [lindex $quarter_x [expr {$index / 2}]] $strip_y $x $strip_y \
        [lindex $quarter_nets [expr {$index / 2}]]]
}

# Pad each register leaf by the tile's insertion, less the leaf buffer and its cluster
#
# Every other branch gets as many more or fewer pads as it has fewer or more trunk stages than
# the way from the root to a tile.
set pads [expr {max(0, int(round(($tile_insertion - $::env(RXBF_CLOCK_CLUSTER)) / $::env(RXBF_CLOCK_PAD_DELAY))))}]
set tile_stages [expr {[wire_stages $root_x 0 [lindex $half_x 0] 0] + [wire_stages [lindex $half_x 0] 0 [lindex $quarter_x 0] 0] \
    + [wire_stages [lindex $quarter_x 0] 0 [lindex $leaf_x 0] 0]}]
set leaf_nets {}
set leaf_points {}
foreach index {0 1 2 3 4 5 6 7} x $leaf_x {
    set padded [clock_pads clkleaf$index $pads $x $strip_y [lindex $tile_nets $index]]
    lappend leaf_nets [clock_buffer clkleaf$index $::trunk_master $x $strip_y $padded]
    lappend leaf_points [list $index $x]
}

# Give the centre port registers a leaf of the same depth, from the quarter point west of it
set centre_x [expr {([[[dict get $tiles tile3] getBBox] xMax] + [[[dict get $tiles tile4] getBBox] xMin]) / 2}]
set centre_net [clock_wire clktrunk_centre [lindex $quarter_x 1] $strip_y $centre_x $strip_y [lindex $quarter_nets 1]]
set centre_stages [expr {[wire_stages $root_x 0 [lindex $half_x 0] 0] + [wire_stages [lindex $half_x 0] 0 [lindex $quarter_x 1] 0] \
    + [wire_stages [lindex $quarter_x 1] 0 $centre_x 0]}]
set centre_pads [expr {max(0, $pads + $tile_stages - $centre_stages)}]
set padded [clock_pads clkleaf_centre $centre_pads $centre_x $strip_y $centre_net]
set centre_leaf [clock_buffer clkleaf_centre $::trunk_master $centre_x $strip_y $padded]

# Run the north branch from the root up the channel between tile3 and tile4
set north_y [expr {($tile_top + [$core yMax]) / 2}]
set north_net [clock_wire clktrunk_north $root_x $strip_y $centre_x $north_y [dict get $branch_nets north]]
set north_pads [expr {max(0, $pads + $tile_stages - [wire_stages $root_x $strip_y $centre_x $north_y])}]
set north_padded [clock_pads clkleaf_north $north_pads $centre_x $north_y $north_net]
set north_local [clock_buffer clknorth_local $::trunk_master $centre_x $north_y $north_padded]
set north_leaf [clock_buffer clkleaf_north $::trunk_master $centre_x $north_y $north_local]

# Move the sinks onto the trunk
#
# Tiles take the point under them, so that their own insertion brings their registers level with
# the padded leaves. SRAMs take the north branch above its leaf buffer, each through a buffer at
# its clock pin, so that they clock about a cluster early (R25). Clock gates take the point above
# their leaf's pads, since their own trees are deeper than a cluster; the balancing after the tree
# evens them out.
set centre_low [[[dict get $tiles tile3] getBBox] xMax]
set centre_high [expr {[[[dict get $tiles tile4] getBBox] xMin] + int(0.3 * [[[dict get $tiles tile4] getBBox] getDX])}]
set counts [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal]} continue
    set name [$inst getName]
    lassign [middle [$inst getBBox]] x y
    if {[$master getName] eq "rxbf_tile"} {
        set target [lindex $tile_nets [string range $name 4 end]]
        set kind tile
    } elseif {[string match fakeram* [$master getName]]} {
        lassign [middle [$iterm getBBox]] pin_x pin_y
        set target [clock_buffer "clksram_[string map {. _} $name]" $::sram_master $pin_x $pin_y $north_local]
        set kind sram
    } else {
        set gate [string match ICG* [$master getName]]
        if {$y > $tile_top} {
            set target [expr {$gate ? $north_net : $north_leaf}]
            set kind [expr {$gate ? "north gate" : "north register"}]
        } elseif {$x >= $centre_low && $x <= $centre_high} {
            set target [expr {$gate ? $centre_net : $centre_leaf}]
            set kind [expr {$gate ? "centre gate" : "centre register"}]
        } else {
            set nearest 0
            foreach point $leaf_points {
                lassign $point index leaf
                if {abs($leaf - $x) < abs([lindex $leaf_x $nearest] - $x)} { set nearest $index }
            }
            set target [expr {$gate ? [lindex $tile_nets $nearest] : [lindex $leaf_nets $nearest]}]
            set kind [expr {$gate ? "strip gate" : "strip register"}]
        }
    }
    $iterm disconnect
    $iterm connect $target
    dict incr counts $kind
}
if {[llength [$clock getITerms]] != 1} { error "clock: [expr {[llength [$clock getITerms]] - 1}] sinks left on the clock port's net" }
puts [format "clock: tile insertion %.1f ps from the view; pads %d a tile leaf, %d centre, %d north; %d trunk stages to a tile" \
    $tile_insertion $pads $centre_pads $north_pads $tile_stages]
dict for {kind count} $counts { puts "clock: $count $kind sinks moved" }

# Build clusters under the leaves and under every clock gate only
set cluster_nets [concat [lmap net $leaf_nets { $net getName }] [$centre_leaf getName] [$north_leaf getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend cluster_nets [[[$inst findITerm GCLK] getNet] getName]
}
set cts_args [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $cluster_nets " "] -buf_list $::env(CTS_BUF_LIST)]
if {[info exists ::env(CTS_CLUSTER_SIZE)]} { lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) }
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} { lappend cts_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) }
set ::env(CTS_ARGS) $cts_args
puts "clock: clusters on [llength $cluster_nets] nets"
