# Pin slots on the die edge

# Find the tracks along an edge that are clear of supply wires on the pin layer
proc pin_tracks {edge layer_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {$edge in {south north}}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

    # Keep pins off the straps, with one spacing either side
    set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lappend blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
                } else {
                    lappend blocked [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
                }
            }
        }
    }
    set clear {}
    foreach track $tracks {
        set free 1
        foreach {low high} $blocked {
            if {$track >= $low && $track <= $high} { set free 0; break }
        }
        if {$free} { lappend clear $track }
    }
    return $clear
}

# Spread slots (microns) evenly between two fractions of the edge
proc pin_slots {edge layer_name count from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$edge in {south north}} {
        set low [$die xMin]; set high [$die xMax]
    } else {
        set low [$die yMin]; set high [$die yMax]
    }
    set start [expr {$low + $from * ($high - $low)}]
    set span [expr {($to - $from) * ($high - $low)}]
    set tracks [pin_tracks $edge $layer_name]
    set slots {}
    set used -1
    for {set i 0} {$i < $count} {incr i} {
        set want [expr {$start + ($i + 0.5) * $span / $count}]
        set best -1
        for {set t [expr {$used + 1}]} {$t < [llength $tracks]} {incr t} {
            if {$best < 0 || abs([lindex $tracks $t] - $want) < abs([lindex $tracks $best] - $want)} {
                set best $t
            } elseif {[lindex $tracks $t] > $want} {
                break
            }
        }
        if {$best < 0} { error "pins: edge $edge has no free $layer_name track for slot $i" }
        lappend slots [expr {double([lindex $tracks $best]) / $dbu}]
        set used $best
    }
    return $slots
}

proc pin_place {edge layer_name names slots} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set length 0.24
    set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
    foreach name $names slot $slots {
        switch $edge {
            south { set location [list $slot [expr {double([$die yMin]) / $dbu}]]; set size [list $width $length] }
            north { set location [list $slot [expr {double([$die yMax]) / $dbu}]]; set size [list $width $length] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $slot]; set size [list $length $width] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $slot]; set size [list $length $width] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    }
}

# Expand a bus into bit names, LSB first
proc pin_bus {name msb {lsb 0}} {
    set names {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc pin_group {edge layer_name names from to} {
    pin_place $edge $layer_name $names [pin_slots $edge $layer_name [llength $names] $from $to]
}
