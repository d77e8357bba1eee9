# Functional ECO of the top on the released database

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(RXBF_ECO_STEP)
if {$step eq "edit"} {
    load_design release.odb 5_route.sdc
} else {
    load_design 6_final.odb 6_final.sdc
}
source_step_tcl PRE FINAL_REPORT
source $::env(RXBF_ROOT)/flow/rxbf/neighbours.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set started [clock seconds]
set setup_margin [expr {$::env(RXBF_ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(RXBF_ECO_HOLD_MARGIN) * 1e-12}]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# An instance by its name in the netlist, whose brackets the database escapes
proc db_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    return $inst
}

proc read_corner_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Worst slack of the design at one corner, from the worst path of each group
#
# The timer's cached worst slack read -565.5 ps after a leaf was buffered, where its paths gave
# +3.9 ps, so the figure is taken from the paths themselves.
proc corner_slack {corner min_max} {
    set worst 1.0
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack])}]
    }
    return $worst
}

# Worst slack of the paths into one pin at one corner
proc pin_slack {pin corner min_max} {
    set ends [find_timing_paths -to $pin -path_delay $min_max -scenes $corner -group_path_count 1]
    if {![llength $ends]} { error "eco: no timed path into [get_full_name $pin] at $corner" }
    return [[lindex $ends 0] slack]
}

# Read the cone file
set registers {}
set leaves {}
set cones {}
set channel [open $::env(RXBF_ECO_CONES)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        register { lappend registers [lrange $words 1 end] }
        leaf { lappend leaves [lrange $words 1 end] }
        cell { lappend cones [lrange $words 1 end] }
        old {}
        default { error "eco: cannot read the cone file line '$line'" }
    }
}
close $channel
puts "eco: [llength $registers] registers, [llength $cones] cells and [llength $leaves] leaves in the new cones"

# Find the D pins whose cones change
set endpoints {}
foreach item $registers {
    lassign $item name pin net
    set inst [db_inst $name]
    if {$inst eq "NULL"} { error "eco: no register $name in the database" }
    lappend endpoints [sta::find_pin "[$inst getName]/$pin"]
}

proc report_endpoints {label} {
    foreach pin $::endpoints {
        puts "eco: $label: [get_full_name $pin] setup [ps [pin_slack $pin slow max]] ps at slow,\
            hold [ps [pin_slack $pin fast min]] ps at fast"
    }
    puts "eco: $label: design setup [ps [corner_slack slow max]] ps at slow, hold [ps [corner_slack fast min]] ps at fast"
}

# Time the routed result on the final extraction, one corner read at a time as sign-off does
if {$step eq "timing"} {
    read_corner_parasitics $::env(RESULTS_DIR)/6_final.spef
    report_endpoints "final"
    set failed 0
    foreach pin $endpoints {
        if {[pin_slack $pin slow max] < $setup_margin || [pin_slack $pin fast min] < $hold_margin} { incr failed }
    }
    if {$failed} { error "eco: $failed changed registers below the margins on the final extraction" }
    exit
}

# Time the released database on its own extraction
estimate_parasitics -placement
read_corner_parasitics $::env(RXBF_ECO_SPEF)
report_endpoints "released database"
set released_setup [corner_slack slow max]
set released_hold [corner_slack fast min]

# Open the stored global routes, with the rows cleared of fill
remove_fillers
global_route -start_incremental
set changed_nets [dict create]
proc mark_changed {net} {
    if {$net ne "NULL"} { dict set ::changed_nets [$net getName] 1 }
}

# Find each leaf's net in the database
#
# The database's registers are the scan flip-flops that the flow swapped in after synthesis, so
# each leaf must use the pin that the netlist names, with the same sense. Where the database has
# buffered a leaf, the nets behind its buffers carry the same value, and the cone takes the one
# whose driver lies nearest the changed registers.
proc is_buffer {master} {
    return [regexp {^(BUFx|HB)} [$master getName]]
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchor_x 0
set anchor_y 0
foreach item $registers {
    lassign [iterm_point [[db_inst [lindex $item 0]] findITerm [lindex $item 1]]] x y
    set anchor_x [expr {$anchor_x + $x / [llength $registers]}]
    set anchor_y [expr {$anchor_y + $y / [llength $registers]}]
}

proc buffered_nets {net} {
    set result [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [[$iterm getInst] getMaster]]} continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend result {*}[buffered_nets [$out getNet]]
            }
        }
    }
    return $result
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set leaf_nets [dict create]
set leaf_drivers [dict create]
foreach item $leaves {
    lassign $item key inst_name pin netlist_master
    if {$inst_name eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no net on the port $pin" }
        set root [$bterm getNet]
        set origin "port $pin"
    } else {
        set inst [db_inst $inst_name]
        if {$inst eq "NULL"} { error "eco: no instance $inst_name for a leaf" }
        set master [[$inst getMaster] getName]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: the cone reads $inst_name/$pin of $netlist_master, which $master has not or leaves open"
        }
        if {$master ne $netlist_master && [regexp {^(DFFHQN|SDFH)} $master] != [regexp {^(DFFHQN|SDFH)} $netlist_master]} {
            error "eco: $inst_name is $netlist_master in the netlist and $master in the database, of unknown sense"
        }
        set root [$iterm getNet]
        set origin "[$inst getName]/$pin of $master ($netlist_master/$pin in the netlist)"
    }
    set best $root
    set best_distance ""
    foreach net [buffered_nets $root] {
        set driver [net_driver $net]
        if {$driver eq ""} { set driver [lindex [$net getITerms] 0] }
        lassign [iterm_point $driver] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    dict set leaf_nets $key $best
    set driver [net_driver $best]
    if {$driver ne ""} {
        set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        dict set leaf_drivers $key [list $pin [get_property $pin slack_max]]
    }
    puts "eco: leaf $key: $origin, net [$best getName]"
}

# Build the new cones
set added {}
set cone_nets [dict create]
proc cone_net {key} {
    if {[dict exists $::leaf_nets $key]} { return [dict get $::leaf_nets $key] }
    if {![dict exists $::cone_nets $key]} {
        if {[$::block findNet $key] ne "NULL"} { error "eco: the database has a net $key already" }
        dict set ::cone_nets $key [odb::dbNet_create $::block $key]
    }
    return [dict get $::cone_nets $key]
}
foreach item $cones {
    set name [lindex $item 0]
    set master [$db findMaster [lindex $item 1]]
    if {$master eq "NULL"} { error "eco: no master [lindex $item 1]" }
    if {[$block findInst $name] ne "NULL"} { error "eco: the database has an instance $name already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $item 2 end] {
        lassign [split $connection =] pin key
        set net [cone_net $key]
        [$inst findITerm $pin] connect $net
        mark_changed $net
    }
    lappend added $inst
}

# Move each D pin onto its new cone
set old_nets {}
foreach item $registers {
    lassign $item name pin key
    set iterm [[db_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net $key]
    mark_changed [cone_net $key]
    if {$old ne "NULL"} {
        lappend old_nets $old
        mark_changed $old
    }
}

# Remove the old gates that are left without a load, and only those
proc is_gate {master} {
    return [expr {[$master getType] eq "CORE" && [$master findMTerm CLK] eq "NULL"}]
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {$inst in $added || ![is_gate [$inst getMaster]]} continue
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} { set used 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$used} continue
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            mark_changed $input
            if {$input ni $queue} { lappend queue $input }
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [elapsed]"
foreach item $removed {
    puts "eco:   removed [join $item { }]"
}

# Start each new cell beside its loads
#
# The cells are pulled towards their placed neighbours a few times over: the driver of each leaf
# net, the changed registers, and one another.
proc cell_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {$other_inst in $::added} {
                lappend points $other_inst
            } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
                lappend points [iterm_point $other]
            }
        }
    }
    return $points
}
foreach inst $added {
    $inst setLocation [expr {int($anchor_x)}] [expr {int($anchor_y)}]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach point [cell_neighbours $inst] {
            if {[llength $point] == 1} {
                set point [$point getLocation]
            }
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
    }
}
foreach inst $added {
    $inst setPlacementStatus PLACED
}

# Legalise the new cells with every other cell locked
#
# The new cells stand one site clear of their neighbours, as in the release's timing ECO, where a
# new cell abutting a scan flip-flop left its SE pin without an access point.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
proc legalise_new {} {
    set names [lmap inst $::added {$inst getName}]
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::added} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
    check_placement -verbose
    set moved 0
    foreach inst [$::block getInsts] {
        if {$inst in $::added} continue
        if {[dict get $::places [$inst getName]] ne [$inst getLocation]} { incr moved }
    }
    if {$moved} { error "eco: $moved cells outside the ECO moved in legalisation" }
}
legalise_new

# Estimate the changed nets from placement, the others keep the released extraction
set parasitics_source placement
proc estimate_changed {source} {
    if {$source ne $::parasitics_source} {
        est::set_parasitics_src $source
        set ::parasitics_source $source
    }
    dict for {name value} $::changed_nets {
        est::estimate_parasitic_net [sta::find_net $name]
    }
}
estimate_changed placement
report_endpoints "placed, changed nets estimated"

# Check the new paths against the margins, and the design against where it stood
#
# The design may stand up to 0.1 ps below the released figure, so that a difference in the last
# digits of the delay calculation does not stop the stage.
set noise 0.1e-12
proc check_timing_margins {label} {
    set failed {}
    foreach pin $::endpoints {
        if {[pin_slack $pin slow max] < $::setup_margin} { lappend failed "setup at [get_full_name $pin]" }
        if {[pin_slack $pin fast min] < $::hold_margin} { lappend failed "hold at [get_full_name $pin]" }
    }
    if {[corner_slack slow max] < min($::released_setup, $::setup_margin) - $::noise} { lappend failed "design setup" }
    if {[corner_slack fast min] < min($::released_hold, $::hold_margin) - $::noise} { lappend failed "design hold" }
    if {[llength $failed]} {
        puts "eco: $label: below the margins: [join $failed {, }]"
    }
    return $failed
}

# Repair the new paths with new cells alone
#
# A leaf whose own paths lose slack to the cone's load gets a buffer of its own beside its driver
# (ingress.pin_kind[0] fell from +45.4 to -3.8 ps on the routed top). Setup of the changed
# registers is repaired by trying every master of the same function, Vt and drive on the new cells
# of the worst path, keeping the best that leaves hold at the margin. The resizer is not used: it
# works from the worst endpoint of the design and gives up there, and it cannot buffer in front of
# a register that it must leave alone. Hold is mended by buffers at the D pins, each counted at the
# delay that one buffer added in the pass before.
proc same_function {master} {
    if {![regexp {^(.*)x(\d+p?\d*)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} { return {} }
    set result {}
    foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name]} continue
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set usable 0 }
        }
        set other [[ord::get_db] findMaster $name]
        if {$usable && $other ne "NULL" && $other ni $result} { lappend result $other }
    }
    return $result
}

proc repair_setup {} {
    foreach pin $::endpoints {
        if {[pin_slack $pin slow max] >= $::setup_margin} continue
        set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1] 0]
        set cells {}
        foreach path_pin [[$path path] pins] {
            set iterm [sta::sta_to_db_pin $path_pin]
            if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getInst] in $::added} { lappend cells [$iterm getInst] }
        }
        foreach inst $cells {
            set original [$inst getMaster]
            set best $original
            set best_slack [pin_slack $pin slow max]
            foreach master [same_function $original] {
                $inst swapMaster $master
                set slack [pin_slack $pin slow max]
                if {$slack > $best_slack + 1e-14 && [pin_slack $pin fast min] >= $::hold_margin} {
                    set best $master
                    set best_slack $slack
                }
            }
            $inst swapMaster $best
            if {$best ne $original} {
                puts "eco:   resized [$inst getName] from [$original getName] to [$best getName]"
            }
        }
    }
}

proc tap_leaves {} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set tapped 0
    dict for {key item} $::leaf_drivers {
        lassign $item pin before
        set now [get_property $pin slack_max]
        if {$now >= min($before, [sta::time_sta_ui $::setup_margin]) - [sta::time_sta_ui $::noise]} continue
        set net [dict get $::leaf_nets $key]
        incr tapped
        set name "eco_cell_tap_$tapped"
        if {[$::block findInst $name] ne "NULL"} { error "eco: the database has an instance $name already" }
        set buffer [odb::dbInst_create $::block $master $name]
        $buffer setLocation {*}[iterm_point [sta::sta_to_db_pin $pin]]
        $buffer setPlacementStatus PLACED
        set tap [odb::dbNet_create $::block "eco_net_tap_$tapped"]
        dict set ::cone_nets [$tap getName] $tap
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ni $::added} continue
            $iterm disconnect
            $iterm connect $tap
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tap
        mark_changed $tap
        lappend ::added $buffer
        puts "eco:   [get_full_name $pin]: setup [format %.1f $now] ps against [format %.1f $before] ps, tapped by $name"
    }
    return $tapped
}

proc pad_hold {} {
    set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
    set step 10e-12
    set padded 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set short {}
        foreach pin $::endpoints {
            set slack [pin_slack $pin fast min]
            if {$slack < $::hold_margin} { lappend short [list $pin $slack [expr {int(ceil(($::hold_margin - $slack) / $step))}]] }
        }
        puts "eco: hold pass $pass, [llength $short] changed registers below the margin, [ps $step] ps a buffer"
        if {![llength $short]} return
        foreach item $short {
            lassign $item pin slack count
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            lassign [iterm_point $iterm] x y
            $iterm disconnect
            for {set number 1} {$number <= $count} {incr number} {
                incr padded
                set name "eco_cell_hold_$padded"
                if {[$::block findInst $name] ne "NULL"} { error "eco: the database has an instance $name already" }
                set buffer [odb::dbInst_create $::block $master $name]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $::block "eco_net_hold_$padded"]
                dict set ::cone_nets [$net getName] $net
                [$buffer findITerm Y] connect $net
                mark_changed $net
                lappend ::added $buffer
            }
            $iterm connect $net
            puts "eco:   [get_full_name $pin]: hold [ps $slack] ps, $count buffers"
        }
        legalise_new
        estimate_changed placement
        set gains {}
        foreach item $short {
            lassign $item pin slack count
            lappend gains [expr {([pin_slack $pin fast min] - $slack) / $count}]
        }
        set step [expr {max(3e-12, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
}

if {[llength [check_timing_margins "placed"]]} {
    if {[tap_leaves]} {
        legalise_new
        estimate_changed placement
    }
    set short_setup 0
    foreach pin $endpoints {
        if {[pin_slack $pin slow max] < $setup_margin} { set short_setup 1 }
    }
    if {$short_setup} {
        repair_setup
        legalise_new
        estimate_changed placement
    }
    pad_hold
    report_endpoints "repaired, changed nets estimated"
    set failed [check_timing_margins "repaired"]
    if {[llength $failed]} { error "eco: the placed cones miss the margins after repair ([join $failed {, }])" }
}
foreach inst $added {
    puts "eco:   added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# Take the wires off every changed net and route those nets globally
set rerouted 0
set guides [dict create]
foreach net [$block getNets] {
    dict set guides [$net getName] [llength [$net getGuides]]
}
dict for {name value} $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}

# Route afresh the nets of pins that a router run before found without access
#
# The release's routing steps stop on such pins (DRT-1231) though the pins keep their access points
# through the edits. The stage records each pin that stops the router and runs again with the pin's
# net taken off, as those steps do.
clear_listed_pin_wires $eco_dir/access_pins.txt
set listed {}
if {[file exists $eco_dir/access_pins.txt]} {
    set channel [open $eco_dir/access_pins.txt]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq ""} continue
        set slash [string last / $line]
        set net [[[$block findInst [string range $line 0 [expr {$slash - 1}]]] findITerm [string range $line [expr {$slash + 1}] end]] getNet]
        if {![dict exists $changed_nets [$net getName]]} { lappend listed [$net getName] }
    }
    close $channel
}
set listed [lsort -unique $listed]
incr rerouted [llength $listed]
puts "eco: $rerouted nets to route, [llength $listed] of them for pins that stopped the router before, [elapsed]"
set congestion $::env(REPORTS_DIR)/5_4_function_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "eco: global route overflows, see $congestion"
}
set others 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed_nets $name]} continue
    if {![dict exists $guides $name] || [dict get $guides $name] != [llength [$net getGuides]]} { incr others }
}
if {$others} { error "eco: global route changed the guides of $others nets outside the ECO" }
estimate_changed global_routing
report_endpoints "global route, changed nets estimated"
set failed [check_timing_margins "global route"]
if {[llength $failed]} { error "eco: the routed cones miss the margins on global routes ([join $failed {, }])" }

# Route the changed nets
set drc_report $::env(REPORTS_DIR)/5_4_function_drc.rpt
set route_started [clock seconds]
detailed_route -output_drc $drc_report -output_maze $eco_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $route_started}] s"
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $markers routing violations after detailed route"
if {$markers} {
    error "eco: detailed route left $markers violations, see $drc_report"
}

# Fill the rows again and hand the final stage its database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set channel [open $eco_dir/changes.txt w]
foreach inst $added {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
    puts $channel "removed [join $item { }]"
}
foreach name [lsort [concat [dict keys $changed_nets] $listed]] {
    puts $channel "rerouted $name"
}
close $channel
puts "eco: [llength $added] cells added, [llength $removed] removed, $rerouted nets routed again, [elapsed]"
