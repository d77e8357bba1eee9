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

# Registers that drive a scan_out port, through buffers
#
# Sign-off's port_skew counts every register on a path to or from a port, and in the functional
# mode a chain's last register drives its scan_out port. Those registers lie wherever the chains
# end, mostly in the north region, and the branch balance does not see them one by one: in
# top-route-3b rls_engine.delta_setting[18], the end of chain 5, clocked 51.2 ps after the mean of
# all registers, against the limit of 47.05 ps.
proc chain_end_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        set register ""
        while {$net ne "NULL" && $register eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                set register $inst
            } elseif {[string match BUF* $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        if {$register eq ""} {
            puts "balance: [$bterm getName] is not driven by a register through buffers"
            continue
        }
        lappend found [$register findITerm CLK]
    }
    return $found
}

# Mean clock arrival of every register of the top, in ps
proc register_mean_arrival {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend pins "[$inst getName]/CLK" }
    }
    return [mean_arrival $pins]
}

# Bring each chain-end register within a tolerance of the mean of all registers
#
# A late register moves to the input net of the buffer that clocks it, one stage earlier; an early
# one gets pads. bias is added to the goal of registers in the north region, as for its branches.
# Returns the number of registers moved.
proc balance_chain_ends {tolerance bias tag} {
    set block [ord::get_db_block]
    set tile_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rxbf_tile"} {
            set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
        }
    }
    set total 0
    for {set round 1} {$round <= 2} {incr round} {
        sta::find_timing 1
        set mean [register_mean_arrival]
        set moves 0
        global_route -start_incremental
        foreach iterm [chain_end_registers] {
            set inst [$iterm getInst]
            set name [$inst getName]
            set arrival [clock_arrival "$name/CLK"]
            if {$arrival eq ""} { error "balance: no clock arrival at $name/CLK" }
            set goal $mean
            if {[[$inst getBBox] yMin] > $tile_top} { set goal [expr {$mean + $bias}] }
            set deviation [expr {$arrival - $goal}]
            set action "left"
            if {$deviation > $tolerance} {
                set driver ""
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                    set input [[$driver findITerm A] getNet]
                    $iterm disconnect
                    $iterm connect $input
                    set action "moved ahead of [$driver getName]"
                    incr moves
                } else {
                    set action "left (its clock is not driven by a buffer)"
                }
            } elseif {$deviation < -$tolerance} {
                set count [expr {max(1, int(round(-$deviation / $::env(RXBF_CLOCK_PAD_DELAY))))}]
                pad_pin $iterm $count "${tag}_chain_${round}_[string map {. _ [ _ ] _ \\ {} $ {}} $name]"
                set action "padded by $count"
                incr moves
            }
            puts [format "balance: round %d chain end %-40s at %6.1f ps, goal %6.1f ps (mean %6.1f ps), %s" \
                $round $name $arrival $goal $mean $action]
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        incr total $moves
        if {!$moves} break
    }
    return $total
}
