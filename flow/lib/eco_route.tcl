# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source_step_tcl PRE FINAL_REPORT
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set started [clock seconds]

# Extract the routed wires, as the final report does
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# Read one extraction into every corner, since the final report's single read_spef leaves fast
# hold a few ps off sign-off's
proc read_corner_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Extract the routed database in a session of its own
#
# Extraction rewrites the wires in the database, and the detailed router then reads the old wires
# of every net as broken (853,585 violations after its first pass, then checkConnectivity and a
# crash), so the session that routes reads the SPEF and extracts again only after writing its
# database.
if {$::env(RXBF_ECO_STEP) eq "extract"} {
    extract $eco_dir/routed.spef
    exit
}
read_corner_parasitics $eco_dir/routed.spef
set setup_margin [expr {$::env(RXBF_ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(RXBF_ECO_HOLD_MARGIN) * 1e-12}]

proc corner_slack {corner min_max} {
    return [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc corner_tns {corner} {
    return [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
}

proc setup_slack {} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {corner_slack $corner max}]]
}

proc hold_slack {} {
    return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {corner_slack $corner min}]]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc report_eco {label} {
    puts "eco: $label: setup [ps [corner_slack slow max]] ps (TNS [ps [corner_tns slow]]) at slow,\
        hold [ps [corner_slack fast min]] ps at fast, [ps [corner_slack slow min]] ps at slow"
}
report_eco "routed database"

# Group the masters that share an outline, pin shapes and functions
#
# A swap within a group keeps every pin where it was, so the routed wires stand as they are.
proc footprint {master} {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set function ""
        set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
        if {$lib_pin ne ""} {
            set function [$lib_pin function]
        }
        lappend key [$mterm getName] [$mterm getIoType] $function [lsort $shapes]
    }
    return $key
}

proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 0 }
    }
    return [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
}

set footprint_of [dict create]
set group_of [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set key [footprint $master]
        dict set footprint_of [$master getName] $key
        if {[usable [$master getName]]} {
            dict lappend group_of $key $master
        }
    }
}

proc footprint_key {master} {
    if {[dict exists $::footprint_of [$master getName]]} {
        return [dict get $::footprint_of [$master getName]]
    }
    return [$master getName]
}

proc alternatives {inst} {
    set master [$inst getMaster]
    set key [footprint_key $master]
    if {![dict exists $::group_of $key]} { return {} }
    return [lsearch -all -inline -not -exact [dict get $::group_of $key] $master]
}

# List the data-path cells of a timing path, launching register included and clock tree left out
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} break
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} continue
        lappend cells $inst
    }
    return $cells
}

proc pin_slack {pin min_max} {
    return [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
}

# Try every same-footprint master of a cell and keep the best one that helps the endpoint
#
# A swap is kept only if it leaves the other check at or above its margin, or no worse than before
# where it was already below: setup swaps guard hold and hold swaps guard setup.
proc try_swaps {inst endpoint min_max} {
    set guard [expr {$min_max eq "max" ? "hold_slack" : "setup_slack"}]
    set guard_margin [expr {$min_max eq "max" ? $::hold_margin : $::setup_margin}]
    set guard_floor [expr {min($guard_margin, [$guard])}]
    set own_before [expr {$min_max eq "max" ? [setup_slack] : [hold_slack]}]
    set original [$inst getMaster]
    set best $original
    set best_slack [pin_slack $endpoint $min_max]
    foreach master [alternatives $inst] {
        $inst swapMaster $master
        set slack [pin_slack $endpoint $min_max]
        if {$slack <= $best_slack + 1e-14} continue
        set own [expr {$min_max eq "max" ? [setup_slack] : [hold_slack]}]
        if {$own >= min($own_before, $slack) - 1e-14 && [$guard] >= $guard_floor} {
            set best $master
            set best_slack $slack
        }
    }
    $inst swapMaster $best
    if {$best ne $original} {
        lappend ::swapped [list [$inst getName] [$original getName] [$best getName]]
        return 1
    }
    return 0
}

# Swap cells on the paths below margin, worst endpoints first, until a pass gains under 0.2 ps
proc swap_paths {min_max corner margin} {
    for {set pass 1} {$pass <= 20} {incr pass} {
        set before [corner_slack $corner $min_max]
        set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 50 \
            -endpoint_path_count 1 -slack_max [sta::time_sta_ui $margin] -sort_by_slack]
        if {![llength $ends]} break
        # Read the paths before any swap, which deletes the timing arcs that they point to
        set paths [lmap path_end $ends {list [$path_end pin] [path_cells $path_end]}]
        set changed 0
        foreach path $paths {
            lassign $path endpoint cells
            foreach inst $cells {
                if {[pin_slack $endpoint $min_max] >= $margin} break
                incr changed [try_swaps $inst $endpoint $min_max]
            }
        }
        puts "eco: $min_max pass $pass, [llength $ends] endpoints below margin, $changed swaps,\
            setup [ps [corner_slack slow max]] ps, hold [ps [corner_slack fast min]] ps,\
            [expr {[clock seconds] - $::started}] s"
        if {[corner_slack $corner $min_max] - $before < 0.2e-12} break
    }
}

# Swap Vt and size within footprints, setup first, then hold
set swapped {}
swap_paths max slow $setup_margin
set setup_swaps [llength $swapped]
swap_paths min fast $hold_margin
if {[llength $swapped] > $setup_swaps} {
    swap_paths max slow $setup_margin
}
puts "eco: [llength $swapped] footprint swaps"
foreach swap $swapped {
    puts "eco:   [join $swap { }]"
}
report_eco "after footprint swaps"

# Record every cell's footprint and place, and every signal net's pins
proc cell_signature {inst} {
    return [list [footprint_key [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}

proc net_signature {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] {*}[cell_signature [$pin getInst]]]
    }
    return [lsort $pins]
}

# Legalise new and changed cells only, with every other cell locked
proc legalise_changed {cells} {
    set locked {}
    set changed 0
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_signature $inst]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        } else {
            incr changed
        }
    }
    puts "eco: $changed new or changed cells to place"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

set setup_open [expr {[corner_slack slow max] < $setup_margin}]
set hold_open [expr {[corner_slack fast min] < $hold_margin}]
set rerouted 0
if {$setup_open || $hold_open} {
    puts "eco: footprint swaps leave a margin open, so cells are added and resized"
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_signature $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_signature $net]
    }

    # Open the global routes that the route stage left in the database
    #
    # A fresh global_route gives every net a new guide, and the detailed router then routes every
    # net again over its old wires, so only the incremental mode is used here. Changed nets are
    # estimated from placement and the others keep their extraction.
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    read_corner_parasitics $eco_dir/routed.spef

    # Repair setup by Vt and size alone. The moves that rebuild a net (unbuffering, buffering,
    # cloning) build their trees from the global routes stored with the routed database: with
    # incremental routing on they stop where a tree reaches only part of its pins (RSZ-0074), and
    # before it they crash in the global router (SIGSEGV in getPinGridPositions).
    if {$setup_open} {
        repair_timing -setup -setup_margin [sta::time_sta_ui $setup_margin] -sequence "vt_swap,sizeup" \
            -skip_pin_swap -verbose
    }
    if {[corner_slack fast min] < $hold_margin} {
        repair_timing -hold -hold_margin [sta::time_sta_ui $hold_margin] \
            -setup_margin [sta::time_sta_ui $setup_margin] -verbose
    }
    report_eco "after repair, changed nets estimated"

    legalise_changed $cells
    check_placement -verbose

    # Take the wires off every net whose pins changed or moved
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route"
    global_route -end_incremental

    # Route the changed nets and fill the rows again
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    detailed_route -output_drc $drc_report -output_maze $eco_dir/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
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
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# Hand the final stage its inputs
#
# Write the database before the closing extraction. Extraction reorders the wires of every net and
# drops the router's patch shapes, and a database written after it gives a GDS that fails corner
# spacing, V1 enclosure and LVS.
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# Time the rerouted result on its own extraction
if {$setup_open || $hold_open} {
    extract $eco_dir/eco.spef
    read_corner_parasitics $eco_dir/eco.spef
}

report_eco "after the ECO"
puts [format "eco: %d swaps, %d nets routed again, %d s" [llength $swapped] $rerouted \
    [expr {[clock seconds] - $started}]]
