# Top clock balance: procedures shared by the balance after the tree (eco.tcl) and the balance on
# global routes (grt_balance.tcl)
#
# A branch is a leaf buffer of the trunk with its registers, a clock gate with its registers, a tile
# (its clk pin plus the tile's own insertion delay from its slow view) or an SRAM (its clk pin,
# which is meant to clock early by RXBF_SRAM_EARLY). Pad buffers in front of a branch's input pin
# delay it; the balance after global routing may also take pads off again.

set ::pad_master [[ord::get_db] findMaster $::env(RXBF_CLOCK_PAD)]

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

# Latest rising clock arrival at a pin in the slow corner, in ps, from the timer's path tags
#
# A tag reads "index corner min_max clock edge (clock prop)" for a propagated clock.
proc clock_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
        if {$corner ne "slow"} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [clock_arrival $pin]
        if {$value eq ""} continue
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

# The balance pads that feed a pin alone, nearest first
proc removable_pads {iterm} {
    set pads {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match clkbalance_* [$driver getName]]} break
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
    return $pads
}

# Take the nearest pad off a pin: the pin moves to the pad's input net
proc unpad_pin {iterm} {
    set pad [lindex [removable_pads $iterm] 0]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    $iterm disconnect
    [$pad findITerm A] disconnect
    [$pad findITerm Y] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $iterm connect $input
}

# Read the tile's own insertion delay from its slow view
proc tile_insertion {} {
    set view [open $::env(RXBF_TILE_VIEW_SLOW)]
    set text [read $view]
    close $view
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text -> value]} {
        error "balance: the tile view gives no max_clock_tree_path on clk"
    }
    return $value
}

# Gather the branches: {kind name input-pin sinks offset}
proc branches {} {
    set block [ord::get_db_block]
    set insertion [tile_insertion]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clkleaf[^_]*$|^clkleaf_(centre|north)$} $name] && [string match BUF* $master]} {
            lappend found [list register $name [$inst findITerm A] [registers_under [[$inst findITerm Y] getNet]] 0.0]
        } elseif {[string match ICG* $master]} {
            lappend found [list gate $name [$inst findITerm CLK] [registers_under [[$inst findITerm GCLK] getNet]] 0.0]
        } elseif {$master eq "rxbf_tile"} {
            lappend found [list tile $name [$inst findITerm clk] [list "$name/clk"] $insertion]
        } elseif {[string match fakeram* $master]} {
            lappend found [list sram $name [$inst findITerm clk] [list "$name/clk"] $::env(RXBF_SRAM_EARLY)]
        }
    }
    return $found
}

# Each branch's arrival: {kind name pin effective goal-offset}, where effective adds a tile's own
# insertion and an SRAM is held early by its offset
proc branch_arrivals {} {
    # The path iterator reads arrivals as they stand, so bring the timing up to date first
    sta::find_timing 1
    set arrivals {}
    foreach branch [branches] {
        lassign $branch kind name pin sinks offset
        set mean [mean_arrival $sinks]
        if {$mean eq ""} { error "balance: no clocked sink under $name" }
        if {$kind eq "sram"} {
            lappend arrivals [list $kind $name $pin $mean $offset]
        } else {
            lappend arrivals [list $kind $name $pin [expr {$mean + $offset}] 0.0]
        }
    }
    return $arrivals
}

proc branch_tag {round name} {
    return "${round}_[string map {. _ [ _ ] _ \\ {}} $name]"
}
