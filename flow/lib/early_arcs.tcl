# Clock-to-output arcs of a block's timing view, set to the routed arrivals
#
# write_timing_model builds each clocked output's cell_rise and cell_fall tables from the latest
# arrival at the pin, counts the port's set_load into every value, and adds the load beyond the
# pin at the output driver without the wire between driver and pin. On clean-7's tile at FF the
# writer's table for cal_error[3] read 5.5 ps late at every load from the SDC's 4 fF, the earliest
# arrival lies 7.8 ps before the latest, and psum_beam1_i[0] at 20 fF came out 7.3 ps early for want
# of its wire. The level above times hold at FF with the fast view, so the top read the paths from
# tile5's cal_error into the capture stage 10.5 ps better than flat timing did.
#
# These procedures set each table onto the block's own routed arrivals: the earliest in the fast
# view, which the level above times hold with, and the latest in the slow and typical views. The
# view is written with no load on the outputs; the arrivals are then measured with no load and at
# several multiples of the SDC's load, and each table is moved by a correction that runs linearly
# between these loads, is exact at each, and goes on past the last with the slope of the last
# segment. Transition tables keep the writer's values. Derates must be off, since the
# writer leaves them out and the level above applies its own.

proc views_table_at {indices values load} {
    set n [llength $indices]
    if {$n != [llength $values] || $n < 2} { error "early_arcs: table of $n points" }
    # Linear interpolation, extrapolated from the end segments, as the timer reads a 1-D table
    set i 0
    while {$i < $n - 2 && $load > [lindex $indices [expr {$i + 1}]]} { incr i }
    set x0 [lindex $indices $i]
    set x1 [lindex $indices [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc views_numbers {text} {
    set numbers {}
    foreach item [split $text ","] {
        set item [string trim $item]
        if {![string is double -strict $item]} { error "early_arcs: '$item' is not a number" }
        lappend numbers $item
    }
    return $numbers
}

# Load on each output, in fF
proc views_output_loads {} {
    set loads {}
    foreach port [all_outputs] {
        dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    }
    return $loads
}

# Arrival of each edge at each clocked output, the earliest (min) or the latest (max)
proc views_output_arrivals {side} {
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
            if {$path eq ""} { continue }
            set point [lindex [get_property $path points] end]
            dict set arrivals $name $edge [get_property $point arrival]
        }
    }
    return $arrivals
}

# Move the clocked outputs' tables in lib_file onto measured arrivals. measurements is a list of
# {scale arrivals}: arrivals measured with each output's load at scale times its entry in loads,
# scales rising from 0.
proc views_set_arcs {lib_file loads measurements side} {
    set channel [open $lib_file]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} [join $lines "\n"]]} {
        error "early_arcs: $lib_file does not count loads in fF"
    }
    if {[llength $measurements] < 2 || [lindex $measurements 0 0] != 0} {
        error "early_arcs: measurements must start with no load and hold two at least"
    }

    set pin ""
    set group ""
    set clocked 0
    set indices {}
    set moved_tables 0
    set largest 0.0
    set largest_at none
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set clocked 0
            set group ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            set clocked [expr {$type in {rising_edge falling_edge}}]
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> group]} {
            set indices {}
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
            set indices [views_numbers $text]
        } elseif {$clocked && $group in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head text tail]} {
            set edge [expr {$group eq "cell_rise" ? "rise" : "fall"}]
            if {[llength $indices] == 0} { error "early_arcs: $pin $group has no index_1" }
            set load [dict get $loads $pin]
            if {$load <= 0.0} { error "early_arcs: $pin has no load in the SDC to measure at" }
            set values [views_numbers $text]
            # The writer's error at each measured load
            set points {}
            set errors {}
            foreach measurement $measurements {
                lassign $measurement scale arrivals
                if {![dict exists $arrivals $pin $edge]} {
                    error "early_arcs: $pin has a clocked $group table but no $side $edge arrival"
                }
                set at [expr {$scale * $load}]
                set figure [expr {[dict get $arrivals $pin $edge] - [views_table_at $indices $values $at]}]
                lappend points $at
                lappend errors $figure
                if {abs($figure) > abs($largest)} {
                    set largest $figure
                    set largest_at "$pin $edge at [format %.1f $at] fF"
                }
            }
            set moved {}
            foreach index $indices value $values {
                set shift [views_table_at $points $errors $index]
                lappend moved [format "%.5f" [expr {$value + $shift}]]
            }
            set line "$head[join $moved ,]$tail"
            incr moved_tables
            set group ""
        }
        lappend out $line
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $out "\n"]
    close $channel
    set outputs [dict size [lindex $measurements end 1]]
    puts [format "early_arcs: %d tables of %d clocked outputs set to the %s arrivals; the writer's largest error %.2f ps (%s)" \
        $moved_tables $outputs [expr {$side eq "min" ? "earliest" : "latest"}] $largest $largest_at]
    if {$moved_tables != 2 * $outputs} {
        error "early_arcs: $moved_tables tables moved for $outputs clocked outputs"
    }
}
