# Beam adder root registers

# The carry-save levels of the beam adder are not registered, so the placer puts them along the
# strip between the tiles and the root. The root's sum and carry registers are placed here in
# bit-sliced columns under the m_axis_ pins, one column per component and word, one bit per row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}
set row_ys [lsort -integer [dict keys $rows]]

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# Collect the root registers by component and word
set columns {}
foreach inst [$block getInsts] {
    if {![regexp {^beam_adder\.beam_components\\?\[(\d)\\?\]\.tree_(sum|carry)\\?\[(\d+)\\?\]} [$inst getName] -> component word bit]} continue
    dict lappend columns "$component $word" [list $bit $inst]
}
if {[dict size $columns] != 8} { error "adder: found [dict size $columns] root register columns, expected 8" }

# Spread the columns under the m_axis_ pins, whose span the pin order file gives
set span {}
set order [open $::env(RXBF_PIN_ORDER)]
while {[gets $order line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "south" && [lindex $words 1] eq "die" && [string match m_axis_tdata* [lindex $words 4]]} {
        set span [lrange $words 2 3]
    }
}
close $order
if {![llength $span]} { error "adder: no m_axis_ group on the die in the pin order file" }
set west [expr {int([$die xMin] + [lindex $span 0] * [$die dx])}]
set east [expr {int([$die xMin] + [lindex $span 1] * [$die dx])}]
set site_width [[[dict get $rows [lindex $row_ys 0]] getSite] getWidth]
set pitch [expr {($east - $west) / 8}]

set column 0
foreach key [lsort [dict keys $columns]] {
    set x [expr {int(($west + $column * $pitch) / $site_width) * $site_width}]
    foreach item [dict get $columns $key] {
        lassign $item bit inst
        set row [dict get $rows [lindex $row_ys [expr {1 + $bit}]]]
        lassign [$row getOrigin] row_x row_y
        set width [[$inst getMaster] getWidth]
        set slot_x $x
        if {[dict exists $taps $row_y]} {
            foreach span [dict get $taps $row_y] {
                lassign $span tap_left tap_right
                if {$tap_right > $slot_x && $tap_left < $slot_x + $width} { set slot_x $tap_right }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $slot_x $row_y
        $inst setPlacementStatus FIRM
    }
    incr column
}
puts [format "adder: 8 root register columns at %.2f um pitch from x %.2f um" [expr {double($pitch) / $dbu}] [expr {double($west) / $dbu}]]
