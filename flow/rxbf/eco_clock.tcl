# Top clock balance on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source_step_tcl PRE FINAL_REPORT
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set spef $eco_dir/clock_routed.spef

# Extract in a session of its own
#
# Extraction rewrites the wires in the database and drops the router's patches, so the session
# that edits and routes only reads the SPEF.
if {$::env(RXBF_ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Time each branch on the extracted wires
#
# Global routes do not hold the trunk's layers: top-route-3a's east half came 35 to 45 ps earlier
# after detailed routing than on its global routes, and the west half within 10 ps, so the tiles
# 0 to 3 clocked 63 ps after the east leaves that capture their partial sums.
source [file join [file dirname [info script]] balance.tcl]
set arrivals [branch_arrivals]

# Measure a pad on the extracted wires, from the pads that feed one pin alone
set gains {}
foreach inst [$block getInsts] {
    if {![string match clkbalance_* [$inst getName]]} continue
    set loads [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set after [clock_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set before [clock_arrival "[$inst getName]/A"]
    if {$after ne "" && $before ne ""} { lappend gains [expr {$after - $before}] }
}
if {![llength $gains]} { error "eco_clock: no pad to measure" }
set pad_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
puts [format "eco_clock: one pad adds %.1f ps (mean of %d pads)" $pad_delay [llength $gains]]
set target 0.0
foreach item $arrivals {
    lassign $item kind name pin effective offset
    if {$kind eq "sram"} continue
    set earliest [expr {$effective - [llength [removable_pads $pin]] * $pad_delay}]
    if {$earliest > $target} { set target $earliest }
}

# Record every cell's place and every signal net's pins before the edits
proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] {*}[cell_signature [$pin getInst]]]
    }
    return [lsort $pins]
}
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_signature $inst]
}
set nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_signature $net]
}

# Pad or unpad each branch towards the target
remove_fillers
global_route -start_incremental
set moves 0
foreach item $arrivals {
    lassign $item kind name pin effective offset
    set goal [expr {$target - $offset}]
    set count 0
    if {abs($goal - $effective) > 0.5 * $pad_delay} {
        set count [expr {int(round(($goal - $effective) / $pad_delay))}]
    }
    if {$count < 0} {
        set count [expr {-min(-$count, [llength [removable_pads $pin]])}]
    }
    puts [format "eco_clock: %-8s %-40s at %6.1f ps, goal %6.1f ps, %+d pads" $kind $name $effective $goal $count]
    if {$count > 0} {
        pad_pin $pin $count "r[branch_tag 1 $name]"
    } elseif {$count < 0} {
        for {set pad 0} {$pad < -$count} {incr pad} { unpad_pin $pin }
    }
    incr moves [expr {abs($count)}]
}
puts [format "eco_clock: target %.1f ps, %d pads added or taken off" $target $moves]

# Legalise the new pads with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_signature $inst]} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
source [file join [file dirname [info script]] neighbours.tcl]
legalise_apart [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and route those nets
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco_clock: $rerouted nets to route"

# Route the nets beside the new pads afresh
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_signature $inst]} { lappend new_cells $inst }
}
set cleared [clear_neighbour_wires $new_cells 1.0 0.3]
puts "eco_clock: wires of $cleared nets beside [llength $new_cells] new or moved cells taken off"
clear_listed_pin_wires $eco_dir/access_pins.txt
global_route -end_incremental

# Find pin access again for every cell
#
# Without it the router kept the access points found before the edits and stopped on an untouched
# neighbour's pin (DRT-1231 on readback.stage3_snapshot1[97]/SI, top-route-3b).
pin_access
set drc_report $::env(REPORTS_DIR)/5_3_clock_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
    error "eco_clock: nets left unrouted"
}
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
    error "eco_clock: detailed route left $markers violations, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Hand the next step the balanced database, written before any extraction
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco_clock: $moves pads, $rerouted nets routed again"
