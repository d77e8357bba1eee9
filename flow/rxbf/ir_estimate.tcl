# Top IR drop estimate before routing

# This is a flow estimate for floorplan and grid work. Sign-off's ir check stays the judge of the
# drop; its figures come from the workload and the extracted layout, not from this script.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set db_file $::env(RXBF_IR_DB)
set sdc_file [expr {[info exists ::env(RXBF_IR_SDC)] ? $::env(RXBF_IR_SDC) : "[file rootname $db_file].sdc"}]
set bumps_file [expr {[info exists ::env(RXBF_IR_BUMPS)] ? $::env(RXBF_IR_BUMPS) : "$root/signoff/rxbf.bumps.toml"}]
set tile_lib [expr {[info exists ::env(RXBF_IR_TILE_LIB)] ? $::env(RXBF_IR_TILE_LIB) \
    : "$root/build/flow/rxbf_tile/views/rxbf_tile_typical.lib"}]
set out_dir [expr {[info exists ::env(RXBF_IR_OUT)] ? $::env(RXBF_IR_OUT) : "$root/build/ir_estimate"}]
set activity [expr {[info exists ::env(RXBF_IR_ACTIVITY)] ? $::env(RXBF_IR_ACTIVITY) : 0.1}]
set tile_watts [expr {([info exists ::env(RXBF_IR_TILE_MW)] ? $::env(RXBF_IR_TILE_MW) : 12.17) / 1000.0}]
set supply 0.7
file mkdir $out_dir
puts "ir_estimate: flow estimate of $db_file"

# Read the layout and the typical corner
read_db $db_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_TT_nldm_*.lib*]] {
    if {![string match *SRAM* $lib_file]} { read_liberty $lib_file }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} { read_liberty $lib_dir/$sram.lib }
read_liberty $tile_lib
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give M8 and M9 sign-off's 0.4 ohm a square (10 ohm/um at the 40 nm minimum width), since the
# platform leaves them at zero and the solver stops (PSM-0021). The extraction rules' 8.4e-3 and
# 8.9e-3 would read up to 16% less drop on those layers.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_layer_rc -via V8 -resistance 6.3e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread unplaced cells evenly over the rows
#
# The solver leaves out the current of unplaced cells. Lay them in row order over the whole row
# length, so that the logic's power spreads evenly over the free core. Placement will bunch it,
# so a floorplan reads low by that much.
set unplaced {}
set cell_width 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lappend unplaced $inst
    incr cell_width [[$inst getMaster] getWidth]
}
if {[llength $unplaced] > 0} {
    set row_length 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        incr row_length [expr {[$box xMax] - [$box xMin]}]
    }
    set stride [expr {double($row_length) / $cell_width}]
    set queue $unplaced
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x [expr {double([$box xMin])}]
        while {[llength $queue] > 0} {
            set inst [lindex $queue 0]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > [$box xMax]} break
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {int($x)}] [$box yMin]
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width * $stride}]
            set queue [lrange $queue 1 end]
        }
    }
    puts "ir_estimate: spread [expr {[llength $unplaced] - [llength $queue]}] unplaced cells over the rows\
        at [format %.2f [expr {1.0 / $stride}]] of the row length"
}

# Leave out cells on rail pieces that reach no strap
#
# The solver stops on a cell that its net does not reach (PSM-0069). Leave those cells out of this
# run and say how many there were, since the grid itself needs the repair.
foreach net_name {VDD VSS} {
    set report $out_dir/$net_name.floating.rpt
    file delete $report
    if {![catch {check_power_grid -net $net_name -error_file $report}]} continue
    set fh [open $report]
    set text [read $fh]
    close $fh
    set floating {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend floating [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    if {[llength $floating] == 0} { error "ir_estimate: $net_name fails its grid check, and $report names no shape" }
    set left_out 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set outline [$inst getBBox]
        foreach shape $floating {
            lassign $shape x0 y0 x1 y1
            if {[$outline xMin] <= $x1 && [$outline xMax] >= $x0 && [$outline yMin] <= $y1 && [$outline yMax] >= $y0} {
                $inst setPlacementStatus NONE
                incr left_out
                break
            }
        }
    }
    puts "ir_estimate: WARNING $net_name has [llength $floating] floating shapes ($report),\
        $left_out cells on them left out"
}

# Estimate power at a flat switching activity
#
# Wires are estimated from placement only when every cell is placed. On a floorplan the load is
# the pins alone, which reads the switching power low.
if {[llength $unplaced] == 0} { estimate_parasitics -placement }
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power

# Leave out unbuffered clock gates
#
# Before the clock tree, a clock gate drives thousands of pins and carries that whole net's power
# (0.9 mW on one cell), which the solver would put on one rail and read as a 60 mV spot. Unplace
# every cell over 50 uW for this run, so that its power is left out, since the tree's buffers will
# spread it among the loads.
set scene [sta::cmd_scene]
set left_watts 0.0
set left_cells 0
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} continue
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {$watts < 5e-5} continue
    $db_inst setPlacementStatus NONE
    set left_watts [expr {$left_watts + $watts}]
    incr left_cells
}
puts "ir_estimate: $left_cells cells over 50 uW left out, [format %.2f [expr {$left_watts * 1000}]] mW"

# Give each tile its own run's power
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxbf_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
    }
}
puts "ir_estimate: activity $activity, each rxbf_tile at [expr {$tile_watts * 1000}] mW"

# Read the bump feed points
set sources [dict create VDD {} VSS {}]
set fh [open $bumps_file]
set net_name ""
while {[gets $fh line] >= 0} {
    if {[regexp {^\s*(\w+)\s*=\s*\[} $line -> name]} {
        set net_name $name
    } elseif {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        dict lappend sources $net_name [list $layer $x $y]
    }
}
close $fh

# Feed each net at its bump points only
#
# The solver feeds a net over its block pins, and pdngen makes every M9 strap a pin. Drop those pins
# (the straps stay as special wires) and give the net one pin of 1.6 um squares at the feed points.
set tech [ord::get_db_tech]
set half [expr {$dbu * 8 / 10}]
foreach net_name {VDD VSS} {
    if {[llength [dict get $sources $net_name]] == 0} { error "ir_estimate: $bumps_file has no point on $net_name" }
    set net [$block findNet $net_name]
    set port ""
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        if {$port eq ""} { set port $term }
    }
    if {$port eq ""} { set port [odb::dbBTerm_create $net $net_name] }
    set pin [odb::dbBPin_create $port]
    foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_estimate: $net_name fed at [llength [dict get $sources $net_name]] points"
}

# Solve each net and bin its worst drop
set die [$block getDieArea]
set bin_x 50.0
set columns [expr {int(ceil(([$die xMax] - [$die xMin]) / double($dbu) / $bin_x))}]
set rows 4
set bin_y [expr {double([$die yMax] - [$die yMin]) / $dbu / $rows}]
set summary {}
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltage_file $out_dir/$net_name.voltage.csv
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    set worst 0.0
    set where ""
    set map [lrepeat $rows [lrepeat $columns 0.0]]
    set fh [open $voltage_file]
    gets $fh
    while {[gets $fh line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
        set column [expr {min($columns - 1, int(($x - [$die xMin] / double($dbu)) / $bin_x))}]
        set row [expr {min($rows - 1, int(($y - [$die yMin] / double($dbu)) / $bin_y))}]
        if {$drop > [lindex $map $row $column]} { lset map $row $column $drop }
    }
    close $fh

    set fh [open $out_dir/$net_name.map.txt w]
    puts $fh "# $net_name worst drop in mV, bins of [format %.0f $bin_x] x [format %.1f $bin_y] um, north row first"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        puts $fh [join [lmap drop [lindex $map $row] {format %5.1f [expr {$drop * 1000}]}] " "]
    }
    close $fh
    lappend summary [format "ir_estimate: %s worst %.2f%% (%.1f mV) at %s" \
        $net_name [expr {100.0 * $worst / $supply}] [expr {$worst * 1000}] $where]
    puts [lindex $summary end]
}

# Report
set fh [open $out_dir/summary.txt w]
puts $fh "# flow estimate, not sign-off: $db_file, bumps $bumps_file, activity $activity"
puts $fh [join $summary \n]
close $fh
foreach net_name {VDD VSS} {
    set fh [open $out_dir/$net_name.map.txt]
    puts [read -nonewline $fh]
    close $fh
}
