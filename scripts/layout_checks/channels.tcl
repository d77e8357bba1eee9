# Channels beside the tiles

set check channels
source [file join [file dirname [info script]] common.tcl]
set block [open_stage]
set limit [setting LAYOUT_CHANNEL_LIMIT 12]

# Collect tiles and SRAMs
set tiles {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "rxbf_tile"} {
        dict set tiles [$inst getName] $inst
    } else {
        lappend others $inst
    }
}
for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $tiles tile$index]} { failure "tile$index (master rxbf_tile) not found" }
}
if {[dict size $tiles] != 8} { failure "[dict size $tiles] instances of rxbf_tile, 8 expected" }
if {[llength $::failures]} { finish }

# Measure each side of each tile to the nearest block whose height overlaps it, else to the core edge
set core [$block getCoreArea]
set widest -1.0
set widest_name ""
set seen {}
foreach name [lsort -dictionary [dict keys $tiles]] {
    set box [[dict get $tiles $name] getBBox]
    foreach side {west east} {
        set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        set facing "core edge"
        foreach other [concat [dict values $tiles] $others] {
            set other_box [$other getBBox]
            if {[$other getName] eq $name} continue
            if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
            if {$side eq "west"} {
                if {[$other_box xMin] >= [$box xMin]} continue
                set distance [expr {[$box xMin] - [$other_box xMax]}]
            } else {
                if {[$other_box xMax] <= [$box xMax]} continue
                set distance [expr {[$other_box xMin] - [$box xMax]}]
            }
            if {$distance < $gap} {
                set gap $distance
                set facing [$other getName]
            }
        }
        set gap_um [microns $gap]
        set label [expr {$side eq "west" ? "$facing to $name" : "$name to $facing"}]
        if {[dict exists $seen $label]} continue
        dict set seen $label 1
        say [format "%-30s %6.2f um" $label $gap_um]
        if {$gap_um > $widest} {
            set widest $gap_um
            set widest_name $label
        }
        if {$gap_um < 0} {
            failure [format "%s overlap by %.2f um" $label [expr {-$gap_um}]]
        } elseif {$gap_um > $limit + 1e-6} {
            failure [format "%s is %.2f um wide, over %g um" $label $gap_um $limit]
        }
    }
}
figure [format "widest %.2f um (%s), limit %g um" $widest $widest_name $limit]
finish
