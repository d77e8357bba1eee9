# Top clock balance and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the tree as built, before balancing
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
set ::pad_master [[ord::get_db] findMaster $::env(RXBF_CLOCK_PAD)]

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sequential_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 0 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]}]
}

# Collect the register clock pins under a net, through buffers but not through clock gates
proc registers_under {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[sequential_clock $iterm]} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e9} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} { return "" }
    return [expr {$sum / $count}]
}

# Put a chain of pad buffers in front of one sink pin
proc pad_pin {iterm count tag} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    for {set pad 1} {$pad <= $count} {incr pad} {
        set name "clkbalance_${tag}_$pad"
        set buffer [odb::dbInst_create $block $::pad_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
}

# Read the tile's own insertion delay from its slow view
set view [open $::env(RXBF_TILE_VIEW_SLOW)]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text -> ::tile_insertion]} {
    error "eco: the tile view gives no max_clock_tree_path on clk"
}

# Gather the branches: each leaf and clock gate with its registers, each tile, each SRAM
proc branches {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clkleaf[^_]*$|^clkleaf_(centre|north)$} $name] && [string match BUF* $master]} {
            lappend found [list register $name [$inst findITerm A] [registers_under [[$inst findITerm Y] getNet]] 0.0]
        } elseif {[string match ICG* $master]} {
            lappend found [list gate $name [$inst findITerm CLK] [registers_under [[$inst findITerm GCLK] getNet]] 0.0]
        } elseif {$master eq "rxbf_tile"} {
            lappend found [list tile $name [$inst findITerm clk] [list "$name/clk"] $::tile_insertion]
        } elseif {[string match fakeram* $master]} {
            lappend found [list sram $name [$inst findITerm clk] [list "$name/clk"] $::env(RXBF_SRAM_EARLY)]
        }
    }
    return $found
}

# Pad every branch up to the latest one of the built tree; SRAMs stay early by their margin
#
# The target is fixed in the first round. Later rounds only top up the branches still short of
# it, with the pad delay measured in the round before.
set pad_delay $::env(RXBF_CLOCK_PAD_DELAY)
set target ""
set padded {}
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    set latest 0.0
    foreach branch [branches] {
        lassign $branch kind name pin sinks offset
        set mean [mean_arrival $sinks]
        if {$mean eq ""} { error "eco: no clocked sink under $name" }
        set effective [expr {$kind eq "sram" ? $mean : $mean + $offset}]
        lappend arrivals [list $kind $name $pin $effective $offset]
        if {$kind ne "sram" && $effective > $latest} { set latest $effective }
    }

    # Measure what one pad added in the round before
    set gains {}
    foreach item $arrivals {
        lassign $item kind name pin effective
        if {[dict exists $padded $name]} {
            lassign [dict get $padded $name] before count
            lappend gains [expr {($effective - $before) / $count}]
        }
    }
    if {[llength $gains]} {
        set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        puts [format "eco: round %d, one pad adds %.1f ps" $round $pad_delay]
    }
    if {$target eq ""} { set target $latest }

    set padded {}
    set added 0
    foreach item $arrivals {
        lassign $item kind name pin effective offset
        set goal [expr {$kind eq "sram" ? $target - $offset : $target}]
        set count [expr {int(round(($goal - $effective) / $pad_delay))}]
        puts [format "eco: round %d %-8s %-40s at %6.1f ps, goal %6.1f ps, %d pads" $round $kind $name \
            $effective $goal $count]
        if {$count > 0} {
            pad_pin $pin $count "${round}_[string map {. _ [ _ ] _ \\ {}} $name]"
            dict set padded $name [list $effective $count]
            incr added $count
        }
    }
    puts [format "eco: round %d, target %.1f ps, %d pad buffers added" $round $target $added]
    if {!$added} break
}
detailed_placement
estimate_parasitics -placement

# Repair setup and hold with the balanced tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
