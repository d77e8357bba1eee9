# Top clock balance on global routes: sourced before the global-routing stage routes (PRE) and
# again after its repair (POST)
#
# The balance after the tree reads placement estimates with every clock wire on M5. After routing,
# the trunk's east half ran on M4 and reached tile4 and tile5 38.6 ps later than estimated, while
# the west half ran on M6 within 2 ps of it, and the north branch came 20 to 40 ps early
# (top-route-2c). Port registers then spread 75.5 ps from the mean of all registers, against 47 ps.
# The global routes showed the same shift (tile4 +44.9 ps over the estimate, tile0 0.0 ps). Before
# the stage's own routing, this step routes the design globally, times the clock on those routes,
# splits off clock pins of high slew, levels the leaves of any clock gate's tree that spreads too
# far and pads or unpads each branch to a common arrival, so that the stage's repair sees the
# balanced tree. The stage then routes from the start, so after its repair
# the balance is checked again on the routes that the detailed router will follow, and corrected
# and repaired where a branch has moved by more than a pad.

source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] legalise.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::slew_limit [expr {$::env(RXBF_CLOCK_SLEW_FIX) * 1e-12}]
set ::split_master [[ord::get_db] findMaster $::env(RXBF_CLOCK_SPLIT)]
if {$::split_master eq "NULL"} { error "grt_balance: no master $::env(RXBF_CLOCK_SPLIT)" }

# Clock pin slew in the slow corner, in seconds
proc clock_pin_slew {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [[lindex [$pin vertices] 0] slew rise max]
}

# Time again on the global routes after an edit of the netlist
#
# After cells and nets are added or removed by odb, the estimator's global-route state no longer
# matches the design, and the next repair stops with EST-0104 (inconsistent parasitics state),
# whether the edit was routed incrementally or by a full global route. An estimate from placement
# first sets every net's parasitics afresh.
proc retime {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

# Split off the clock pins of high slew
#
# Such pins sit at the far end of a long leaf wire (top-route-2c: 111 ps at TT behind a repair
# buffer on a leaf of the capture unit's gate). Where only some pins of a net are slow, a buffer at
# their centre, driven from the net, takes them. Where all are, the net is cut in two halves along
# its longer side, each half on a buffer at its centre. Either way the moved pins come one buffer
# later than before, which the branch balance that follows evens out.
proc new_split_buffer {net x y} {
    set block [ord::get_db_block]
    incr ::split_count
    set name "clksplit_${::grt_balance_step}_$::split_count"
    set buffer [odb::dbInst_create $block $::split_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_pins {net iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set output [new_split_buffer $net [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
}

proc split_slow_pins {} {
    set block [ord::get_db_block]
    set slow [dict create]
    set sinks [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![sequential_clock $iterm]} continue
            dict lappend sinks [$net getName] $iterm
            set slew [clock_pin_slew $iterm]
            if {[string is double -strict $slew] && $slew > $::slew_limit} {
                dict lappend slow [$net getName] $iterm
            }
        }
    }
    set ::split_count 0
    dict for {name iterms} $slow {
        set net [$block findNet $name]
        set all [dict get $sinks $name]
        if {[llength $iterms] < [llength $all] || [llength $all] < 2} {
            move_pins $net $iterms
            set how "moved to one buffer"
        } else {
            # Cut along the longer side of the pins' box
            set xs [lmap iterm $all {lindex [pin_centre $iterm] 0}]
            set ys [lmap iterm $all {lindex [pin_centre $iterm] 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set half [expr {[llength $all] / 2}]
            set ordered [lmap item [lsort -real -index 1 [lmap iterm $all {list $iterm [lindex [pin_centre $iterm] $axis]}]] {lindex $item 0}]
            move_pins $net [lrange $ordered 0 [expr {$half - 1}]]
            move_pins $net [lrange $ordered $half end]
            set how "cut in two halves"
        }
        puts [format "grt_balance: %d of %d clock pins of %s over %.0f ps, %s" [llength $iterms] [llength $all] \
            $name [expr {$::slew_limit * 1e12}] $how]
    }
    return $::split_count
}

# Chain-end registers and the nets that clock them, by register name
proc chain_end_nets {} {
    set nets [dict create]
    foreach iterm [chain_end_registers] {
        dict set nets [[$iterm getInst] getName] [[$iterm getNet] getName]
    }
    return $nets
}

# Give each chain end that the chain-end balance moved onto a branch a clock path of its own
#
# balance_chain_ends moves a late chain end ahead of the buffer that clocks it, onto that buffer's
# input net. Where that net is a branch of the tree, a net that drives buffers and no other
# register, the register sits among the leaf buffers at the end of a branch wire. Its clock pin
# then takes the branch's slew, which exceeds the 60 ps that sign-off allows a clock pin at TT once
# the branch is long, and a buffer at the register alone clocks it nearly as late as the leaf
# buffer that the move took it from, which can leave it beyond the port registers' bound of
# 47.05 ps from the mean. Each such register (its net differs from the one in before, a dict from
# chain_end_nets) is clocked instead through a path of its own from the branch driver's input net:
# a buffer beside the branch driver and a second one halfway from there to the register. The two
# lightly loaded buffers take the place of the branch driver and its loaded wire, so the register
# keeps about the move's arrival with a slew of its own. Where the branch is not driven by a
# buffer, the register gets one buffer at its pin. The test is made on the netlist, not on the
# estimated slew, since the branch's wire is known only once it is routed.
# Returns the number of registers given a path.
proc own_path_chain_ends {before} {
    set iterms {}
    foreach iterm [chain_end_registers] {
        set net [$iterm getNet]
        set name [[$iterm getInst] getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$net getName]} continue
        set buffers 0
        set registers 0
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            if {[string match BUF* [[[$other getInst] getMaster] getName]]} { incr buffers }
            if {[sequential_clock $other]} { incr registers }
        }
        if {$buffers && $registers == 1} { lappend iterms $iterm }
    }
    if {![llength $iterms]} { return 0 }
    global_route -start_incremental
    foreach iterm $iterms {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lassign [pin_centre [$driver findITerm Y]] dx dy
            lassign [pin_centre $iterm] rx ry
            set copy [new_split_buffer [[$driver findITerm A] getNet] $dx $dy]
            set half [new_split_buffer $copy [expr {($dx + $rx) / 2.0}] [expr {($dy + $ry) / 2.0}]]
            $iterm disconnect
            $iterm connect $half
            set how "clocked from the input of [$driver getName] through a buffer beside it and one halfway"
        } else {
            move_pins $net [list $iterm]
            set how "given a buffer at its pin"
        }
        puts [format "grt_balance: chain end %s moved onto the branch %s, %s" [[$iterm getInst] getName] \
            [$net getName] $how]
    }
    detailed_placement
    global_route -end_incremental
    retime
    return [llength $iterms]
}

# Leaves of a clock gate's tree: {net driver iterms} for each net under the gate that clocks
# registers, through buffers, with the registers' clock pins as iterms
proc gate_leaves {gate} {
    set leaves {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[sequential_clock $iterm]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers]} {
            lappend leaves [list $net [[$net getFirstOutput] getInst] $registers]
        }
    }
    return $leaves
}

# Timer pin names of register clock iterms
proc register_pins {iterms} {
    return [lmap iterm $iterms {string cat [[$iterm getInst] getName] /CLK}]
}

# Delay the registers of one leaf by a number of pads
#
# Where the leaf's buffer drives only these registers (and the tree builder's dummy loads, buffers
# with an open output), the pads go in front of it. Where it also drives buffers further down the
# tree, a copy of it beside it, fed through the pads from its input net, takes the registers, so
# that the leaves below keep their arrival.
proc pad_leaf {driver iterms count tag} {
    set block [ord::get_db_block]
    set output [[$driver findITerm Y] getNet]
    set others 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $iterms $iterm] >= 0} continue
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] eq "NULL"} continue
        incr others
    }
    if {!$others} {
        pad_pin [$driver findITerm A] $count $tag
        return "in front of [$driver getName]"
    }
    set input [[$driver findITerm A] getNet]
    lassign [pin_centre [$driver findITerm Y]] x y
    set copy [odb::dbInst_create $block [$driver getMaster] "clkcopy_$tag"]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set net [odb::dbNet_create $block "clkcopy_$tag"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    pad_pin [$copy findITerm A] $count $tag
    return "on a copy of [$driver getName]"
}

# Level the leaves under each clock gate to within a band below the gate's latest leaf
#
# The tree builder balances a gate's tree from the gate's own placement, and the branch balance
# moves the whole tree by the mean of its registers, so a gate's leaves keep whatever spread the
# tree was built with. The capture unit's staging gate clocks about 300 registers that lie along
# the tiles' north edges across the die. Its tree spread from 414.5 to 583.8 ps after extraction
# (clean-9): the leaves nearest the gate clocked first, and those at the far east end of one long
# branch last, behind the two buffers that the tree's wire repair put on that branch. Those two
# ends were the top's earliest and latest registers. A tree whose leaves spread over more than
# leaf_spread ps, the top's skew limit, cannot fit the limit wherever the branch balance puts it. In
# such a tree each leaf more than leaf_band ps earlier than the latest leaf gets pads, which bring
# its registers to the middle of the band; the branch balance that follows then moves the gate's
# tree as a whole. Trees within the limit are left as built. The trees to level and their goals are
# fixed in the first round; later rounds only top up the leaves still short of the band, with the
# pad delay measured in the round before. Returns the number of pads added.
set ::leaf_spread 100.0
set ::leaf_band 50.0
proc balance_gate_leaves {} {
    set block [ord::get_db_block]
    set pad_delay $::env(RXBF_CLOCK_PAD_DELAY)
    set total 0
    set padded {}
    set goals {}
    for {set round 1} {$round <= 3} {incr round} {
        sta::find_timing 1

        # Measure what one pad added in the round before
        set gains {}
        dict for {name item} $padded {
            lassign $item pins before count
            set after [mean_arrival $pins]
            if {$after ne ""} { lappend gains [expr {($after - $before) / $count}] }
        }
        if {[llength $gains]} {
            set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            puts [format "grt_balance: leaves round %d, one pad adds %.1f ps" $round $pad_delay]
        }

        set padded {}
        set moves 0
        global_route -start_incremental
        foreach gate [$block getInsts] {
            if {![string match ICG* [[$gate getMaster] getName]]} continue
            set name [$gate getName]
            if {$round > 1 && ![dict exists $goals $name]} continue
            set leaves {}
            foreach leaf [gate_leaves $gate] {
                lassign $leaf net driver iterms
                set mean [mean_arrival [register_pins $iterms]]
                if {$mean eq ""} { error "grt_balance: no clock arrival under [$net getName]" }
                lappend leaves [list $net $driver $iterms $mean]
            }
            if {[llength $leaves] < 2} continue
            set means [lmap leaf $leaves {lindex $leaf 3}]
            set earliest [tcl::mathfunc::min {*}$means]
            set latest [tcl::mathfunc::max {*}$means]
            if {$round == 1} {
                if {$latest - $earliest <= $::leaf_spread} continue
                dict set goals $name $latest
            }
            set top [dict get $goals $name]
            set goal [expr {$top - $::leaf_band / 2.0}]
            set count_gate 0
            foreach leaf $leaves {
                lassign $leaf net driver iterms mean
                if {$mean >= $top - $::leaf_band || $driver eq $gate} continue
                set count [expr {max(1, int(round(($goal - $mean) / $pad_delay)))}]
                set tag "l${::grt_balance_step}${round}_[string map {. _ [ _ ] _ \\ {}} [$driver getName]]"
                set how [pad_leaf $driver $iterms $count $tag]
                dict set padded [$net getName] [list [register_pins $iterms] $mean $count]
                incr moves $count
                incr count_gate $count
                puts [format "grt_balance: leaves round %d %-36s %-44s at %6.1f ps, goal %6.1f ps, +%d pads %s" \
                    $round $name [$net getName] $mean $goal $count $how]
            }
            puts [format "grt_balance: leaves round %d %-36s %d leaves from %6.1f to %6.1f ps, %d pads" \
                $round $name [llength $leaves] $earliest $latest $count_gate]
        }
        detailed_placement
        global_route -end_incremental
        retime
        incr total $moves
        if {!$moves} break
    }
    return $total
}

# Pad or unpad each branch to a common arrival, in rounds that route the changes incrementally
#
# The target is the latest arrival that the strip, the centre and the tiles can all reach, each
# branch counting the pads that it could give back; SRAMs stay early by their offset. The north
# region's branches (the clock gates' trees, the north leaf and the SRAMs) aim RXBF_NORTH_LATE ps
# later: from global routes to extraction their trees came 28 to 43 ps earlier, the shallow leaves
# of the strip and the centre 9 to 21 ps (top-route-2c). That moved the port registers, which are
# all in the strip and the centre, 15 to 28 ps up against the mean of all registers, which sign-off
# holds them to. A branch within the tolerance of its goal is left alone. Returns the number of
# pads added or taken off.
proc balance_branches {tolerance} {
    set pad_delay $::env(RXBF_CLOCK_PAD_DELAY)
    set target ""
    set changed {}
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set arrivals [branch_arrivals]

        # Measure what one pad changed in the round before
        set gains {}
        foreach item $arrivals {
            lassign $item kind name pin effective
            if {[dict exists $changed $name]} {
                lassign [dict get $changed $name] before count
                lappend gains [expr {($effective - $before) / $count}]
            }
        }
        if {[llength $gains]} {
            set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            puts [format "grt_balance: round %d, one pad changes %.1f ps" $round $pad_delay]
        }
        if {$target eq ""} {
            set target 0.0
            foreach item $arrivals {
                lassign $item kind name pin effective offset
                if {$kind eq "sram" || $kind eq "gate" || $name eq "clkleaf_north"} continue
                set earliest [expr {$effective - [llength [removable_pads $pin]] * $pad_delay}]
                if {$earliest > $target} { set target $earliest }
            }
        }

        set changed {}
        set moves 0
        global_route -start_incremental
        foreach item $arrivals {
            lassign $item kind name pin effective offset
            if {$kind in {gate sram} || $name eq "clkleaf_north"} {
                set offset [expr {$offset - $::env(RXBF_NORTH_LATE)}]
            }
            set goal [expr {$target - $offset}]
            set count 0
            if {abs($goal - $effective) > $tolerance * $pad_delay} {
                set count [expr {int(round(($goal - $effective) / $pad_delay))}]
            }
            if {$count < 0} {
                set count [expr {-min(-$count, [llength [removable_pads $pin]])}]
            }
            puts [format "grt_balance: round %d %-8s %-40s at %6.1f ps, goal %6.1f ps, %+d pads" $round $kind $name \
                $effective $goal $count]
            if {$count > 0} {
                pad_pin $pin $count "g${::grt_balance_step}[branch_tag $round $name]"
            } elseif {$count < 0} {
                for {set pad 0} {$pad < -$count} {incr pad} { unpad_pin $pin }
            }
            if {$count != 0} {
                dict set changed $name [list $effective $count]
                incr moves [expr {abs($count)}]
            }
        }
        detailed_placement
        global_route -end_incremental
        retime
        puts [format "grt_balance: round %d, target %.1f ps, %d pads added or taken off" $round $target $moves]
        incr total $moves
        if {!$moves} break
    }
    return $total
}

if {![info exists ::grt_balance_step]} {
    # Before the stage's own routing: route, split slow pins, balance
    set ::grt_balance_step 1
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    global_route -start_incremental
    set split [split_slow_pins]
    detailed_placement
    global_route -end_incremental
    retime
    set leaves [balance_gate_leaves]
    puts "grt_balance: before routing, $split split buffers, $leaves leaf pads"
    balance_branches 0.5
} else {
    # After the stage's routing and repair: check the balance on the routes that the detailed router
    # will follow, and where a branch has moved by more than a pad, balance and repair again
    set ::grt_balance_step 2
    global_route -start_incremental
    set split [split_slow_pins]
    detailed_placement
    global_route -end_incremental
    retime
    set leaves [balance_gate_leaves]
    set moves [balance_branches 0.7]
    set chain_nets [chain_end_nets]
    set ends [balance_chain_ends 15.0 $::env(RXBF_NORTH_LATE) g2]
    set owned [own_path_chain_ends $chain_nets]
    puts "grt_balance: after routing, $split split buffers, $leaves leaf pads, $moves pads added or taken off,\
        $ends chain ends moved, $owned chain ends given a clock path of their own"
    if {$split || $leaves || $moves || $ends || $owned} {
        # As the stage does it: repair on the global routes, then legalise and route what moved
        repair_timing_helper
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
        retime
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
