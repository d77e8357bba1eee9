# Useful skew for registers that miss setup on the routed wires
#
# The beam adder's root paths run from a quad's carry-save registers into beam_sum in one cycle.
# In release 1.2's second layout the routed root of beam_components[0] missed setup at SS by about
# 50 ps before the first timing ECO round: its capture registers hang on a leaf of the centre
# branch that clocks about 50 ps before the launching leaf of the tile-3 branch, and the path's
# cells are SLVT already, so Vt swaps and sizing in the ECO round cannot take it back. The paths
# out of these registers have slack to spare (+41.7 ps from beam_components[0].beam_sum).
#
# skew_pads puts pad buffers in front of the clock pin of each register that misses setup by more
# than the setup margin at SS, as many as close it, as long as every path out of the register at
# SS and every path into its D and SE pins at FF keeps its margin after the pads (a pad adds its
# delay to the required time of paths in and to the arrival of paths out). The scan input's short
# path from the chain's previous register is left to the hold repair that follows in the same
# round, which buffers it without touching the functional path. A register whose allowance takes
# no whole pad is left to the round's repair. Clock gates, macros and tiles are never padded.

# Worst slack in ps of the paths from or to some pins of a register, at one corner, or "" if none
proc skew_slack {direction cell names min_max corner} {
    set objects {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $names} { lappend objects $pin }
    }
    if {![llength $objects]} { error "skew: [get_full_name $cell] has none of the pins $names" }
    set worst ""
    foreach path [find_timing_paths -path_delay $min_max -corner $corner -$direction $objects \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Clock arrival in ps at a pin, the latest (max) or earliest (min) rising one at a corner
proc skew_arrival {pin corner min_max} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> tag_corner]} continue
        if {$tag_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($min_max eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    return $found
}

# Delay in ps of one pad at a corner, from the balance pads that feed one pin alone
proc skew_pad_delay {corner min_max} {
    set gains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbalance_* [$inst getName]]} continue
        set after [skew_arrival "[$inst getName]/Y" $corner $min_max]
        set before [skew_arrival "[$inst getName]/A" $corner $min_max]
        if {$after ne "" && $before ne ""} { lappend gains [expr {$after - $before}] }
    }
    if {![llength $gains]} { error "skew: no balance pad to measure" }
    return [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
}

# One round of pads; margins in ps, tag names the round's pads
proc skew_pads {setup_margin hold_margin tag} {
    set block [ord::get_db_block]
    # balance.tcl looks the pad up when it is sourced, which the ECO round does before it loads
    # the design; the first ECO run crashed in dbInst::create on the empty master
    set ::pad_master [[ord::get_db] findMaster $::env(RXBF_CLOCK_PAD)]
    if {$::pad_master eq "NULL"} { error "skew: no master $::env(RXBF_CLOCK_PAD)" }
    sta::find_timing 1
    set slow_pad [skew_pad_delay slow max]
    set fast_pad [skew_pad_delay fast min]
    puts [format "skew: one pad adds %.1f ps at SS and %.1f ps at FF" $slow_pad $fast_pad]
    set registers {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![string match SDF* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] ni {D SI}} continue
        dict set registers [$inst getName] [list [get_property $path slack] [get_cells -of_objects [get_property $path endpoint]]]
    }
    set padded 0
    dict for {name item} $registers {
        lassign $item slack cell
        set inst [$block findInst $name]
        set out [skew_slack from $cell {CLK} max slow]
        set in [skew_slack to $cell {D SE} min fast]
        set need [expr {int(ceil(($setup_margin - $slack) / $slow_pad))}]
        set room_out [expr {$out eq "" ? $need : int(floor(($out - $setup_margin) / $slow_pad))}]
        set room_in [expr {$in eq "" ? $need : int(floor(($in - $hold_margin) / $fast_pad))}]
        set count [expr {max(0, min($need, $room_out, $room_in))}]
        puts [format "skew: %-56s setup %6.1f ps, out %6s ps, in at FF %6s ps: %d pads" $name $slack \
            [expr {$out eq "" ? "none" : [format %.1f $out]}] [expr {$in eq "" ? "none" : [format %.1f $in]}] $count]
        if {$count > 0} {
            pad_pin [$inst findITerm CLK] $count "${tag}_[string map {. _ [ _ ] _ \\ {} $ _} $name]"
            incr padded
        }
    }
    puts "skew: $padded of [dict size $registers] registers below the setup margin padded"
    return $padded
}

# Rounds of pads until no register takes one, at most three; the pads' nets are estimated from
# placement and every other net keeps its extraction (reread), as the ECO round times its repairs
proc skew_rounds {setup_margin hold_margin reread} {
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set padded [skew_pads $setup_margin $hold_margin "skew$round"]
        if {!$padded} break
        incr total $padded
        estimate_parasitics -placement
        eval $reread
        report_worst_slack -max -digits 1
    }
    puts "skew: $total registers padded in all"
    return $total
}
