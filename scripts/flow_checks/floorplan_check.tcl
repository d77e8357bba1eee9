# Floorplan and scan targets

read_db $::env(RESULTS_DIR)/$::env(RXBF_STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)

set failures 0
proc fail {message} {
    global failures
    puts "floorplan_check: FAIL $message"
    incr failures
}
proc pass {message} { puts "floorplan_check: pass $message" }
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

puts "floorplan_check: $design, $::env(RXBF_STAGE_DB)"

# Skip what the flow has not built yet. The grid stage places macros, register columns and pins,
# and the scan chains are stitched after global placement.
set gridded [expr {![regexp {^2_[1-3]_} $::env(RXBF_STAGE_DB)]}]
set stitched [expr {![regexp {^(2_|3_[12]_)} $::env(RXBF_STAGE_DB)]}]
proc skip {what} { puts "floorplan_check: skip $what, not built at $::env(RXBF_STAGE_DB)" }

# Measure utilization: standard cells without fill, decap and taps, plus macros at the top
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $::env(RXBF_CORE_UTIL)}]
puts [format "floorplan_check: core %.1f x %.1f um, cells %.1f um2, macros %.1f um2, utilization %.1f%% (target %.0f%% when routed)" \
    [um [$core dx]] [um [$core dy]] $cell_area $macro_area $utilization $target]
if {$utilization > $target + 1.0} {
    fail [format "utilization %.1f%% is over the routed target %.0f%% already" $utilization $target]
} elseif {$utilization < 0.7 * $target} {
    fail [format "utilization %.1f%% is far under the target %.0f%%: the core is oversized" $utilization $target]
} else {
    pass "utilization within reach of the target"
}

# Check the die's aspect ratio, width over height
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "die %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
set aspect_min [expr {[info exists ::env(RXBF_ASPECT_MIN)] ? [string trim $::env(RXBF_ASPECT_MIN)] : ""}]
set aspect_max [expr {[info exists ::env(RXBF_ASPECT_MAX)] ? [string trim $::env(RXBF_ASPECT_MAX)] : ""}]
if {$aspect_min eq "" && $aspect_max eq ""} {
    puts "floorplan_check: $design has no aspect target ($outline)"
} elseif {![string is double -strict $aspect_min] || ![string is double -strict $aspect_max]} {
    fail "aspect target '$aspect_min' to '$aspect_max' needs both RXBF_ASPECT_MIN and RXBF_ASPECT_MAX as numbers"
} elseif {$aspect < $aspect_min || $aspect > $aspect_max} {
    fail "$outline, outside the target $aspect_min to $aspect_max"
} else {
    pass "$outline, within the target $aspect_min to $aspect_max"
}

# Check routing layers against the flow's settings
if {$::env(MAX_ROUTING_LAYER) ne $::env(RXBF_TOP_LAYER)} {
    fail "signal routing ends on $::env(MAX_ROUTING_LAYER), the plan says $::env(RXBF_TOP_LAYER)"
} else {
    pass "signal routing up to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[[ord::get_db_tech] findLayer $::env(RXBF_TOP_LAYER)] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $::env(RXBF_SUPPLY_LAYER)] getRoutingLevel]
if {$gridded} {
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {!$supply && $level > $top_level} { fail "pin [$bterm getName] on [[$box getTechLayer] getName]" }
                if {$supply && $level != $supply_level} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
    pass "pins within the layer plan"
} else {
    skip "pin layers, sides and positions"
}

# Check pin sides
proc pin_side {name} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return missing }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { return unplaced }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc pin_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {side patterns} $::env(RXBF_PIN_SIDES) {
        foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
    }
    if {$expected eq ""} { fail "port $name has no side in the plan"; incr wrong; continue }
    if {!$gridded} continue
    set side [pin_side $name]
    if {$side ne $expected} { fail "port $name is $side, the plan says $expected"; incr wrong }
}
if {!$wrong} { pass [expr {$gridded ? "every port on its planned side" : "every port has a side in the plan"}] }

# Check that tile halo bits cross straight to the neighbour
if {$design eq "rxbf_tile" && $gridded} {
    set skewed 0
    for {set bit 0} {$bit < 32} {incr bit} {
        foreach {west east} [list "halo_west_in\[$bit\]" "halo_east_out\[$bit\]" "halo_west_out\[$bit\]" "halo_east_in\[$bit\]"] {
            if {[lindex [pin_center $west] 1] != [lindex [pin_center $east] 1]} { incr skewed }
        }
    }
    if {$skewed} { fail "$skewed halo pairs at different heights" } else { pass "halo pins matched east to west" }
}

# Check the top's lanes under their tiles and the order of the south edge groups
if {$design eq "rxbf" && $gridded} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set tile [$block findInst "tile$lane"]
        if {$tile eq "NULL"} { fail "no instance tile$lane"; continue }
        set box [$tile getBBox]
        for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
            set x [lindex [pin_center "s_axis_tdata\[$bit\]"] 0]
            if {$x < [$box xMin] || $x > [$box xMax]} { fail "s_axis_tdata\[$bit\] is not under tile$lane" }
        }
    }
    set order {}
    foreach name {s_axis_tdata[63] s_axis_tvalid clk rst_n m_axis_tdata[0] s_axis_tdata[64]} {
        lappend order [lindex [pin_center $name] 0]
    }
    if {$order ne [lsort -integer $order]} { fail "south edge groups out of order" } else { pass "south edge groups in order" }
}

# Check macros: upright, inside the core, keep-out free
if {$gridded} {
    set halo [expr {round($::env(RXBF_MACRO_KEEPOUT) * $dbu)}]
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        if {[$inst getOrient] ni {R0 MY}} { fail "macro [$inst getName] is [$inst getOrient]; only R0 and MY keep the fins upright" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] leaves the core"
        }
    }
    set intruders 0
    if {$macros} {
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} continue
            set box [$macro getBBox]
            set x0 [expr {[$box xMin] - $halo}]; set x1 [expr {[$box xMax] + $halo}]
            set y0 [expr {[$box yMin] - $halo}]; set y1 [expr {[$box yMax] + $halo}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
                set cell [$inst getBBox]
                if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the macro keep-outs ($::env(RXBF_MACRO_KEEPOUT) um)"
    } else {
        pass "$macros macros upright with clear keep-outs"
    }
} else {
    skip "macros"
}

# Check that scripted register columns stay fixed
if {$design eq "rxbf_tile" && !$gridded} {
    skip "register columns"
} elseif {$design eq "rxbf_tile"} {
    set columns 0
    set loose 0
    foreach inst [$block getInsts] {
        if {![regexp {^(.*\.)?(band|steer)_\w+\\?\[\d+\\?\]\$_} [$inst getName]]} continue
        incr columns
        if {[$inst getPlacementStatus] ne "FIRM"} { incr loose }
    }
    if {!$columns} { fail "no band_ or steer_ registers in columns" } elseif {$loose} { fail "$loose column registers left their slots" } else { pass "$columns column registers held" }
}

# The next chain element on a net, looking through buffers and inverters that repair may have added
proc chain_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
        if {[string match "scan_in*" $pin] && [[[$iterm getInst] getMaster] isBlock]} { return [list block [$iterm getInst] $pin] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set found [chain_next [$output getNet] [expr {$depth + 1}]]
                if {[llength $found]} { return $found }
            }
        }
    }
    return {}
}
# Trace each scan chain from its scan_in port to its scan_out port
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFF* $master]} { incr plain }
}
if {$plain} { fail "$plain flops without scan" }
if {$stitched} {
    set chained 0
    set first_stages {}
    foreach inst [$block getInsts] { if {[string match *first_stage* [$inst getName]]} { lappend first_stages $inst } }
    for {set chain 0} {$chain < $::env(RXBF_SCAN_CHAINS)} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set length 0
        set blocks 0
        set last ""
        set end ""
        while {$net ne "NULL" && $length < 100000} {
            set step [chain_next $net]
            if {![llength $step]} break
            lassign $step kind inst pin
            if {$kind eq "flop"} {
                incr length
                set last $inst
                set net [[$inst findITerm QN] getNet]
            } elseif {$kind eq "block"} {
                incr blocks
                set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            } else {
                set end $inst
                break
            }
        }
        if {$end ne "scan_out\[$chain\]"} { fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]" }
        if {$last ne "" && $last in $first_stages} { fail "chain $chain ends on the synchroniser's first stage" }
        if {$::env(RXBF_CHAIN_BLOCKS) != $blocks} { fail "chain $chain passes $blocks blocks, the plan says $::env(RXBF_CHAIN_BLOCKS)" }
        puts "floorplan_check: chain $chain: $length flops, $blocks blocks"
        incr chained $length
    }
    if {$chained != $flops} {
        fail "$chained of $flops scan flops are on chains"
    } else {
        pass "all $flops scan flops on $::env(RXBF_SCAN_CHAINS) chains"
    }
} else {
    skip "scan chains"
}

if {$failures} {
    puts "floorplan_check: $failures failures"
    exit 1
}
puts "floorplan_check: all checks passed"
