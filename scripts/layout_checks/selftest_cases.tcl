# Bad databases for the self-test

set source $::env(LAYOUT_SOURCE_DB)
set target $::env(LAYOUT_CASE_DB)
set defect $::env(LAYOUT_CASE)
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move an instance that may be held in place
proc shift_east {inst distance} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $distance}] $y
    $inst setPlacementStatus $status
}

# Pick the first scripted register by name
proc first_held_register {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "no register held FIRM in the database" }
    return [$block findInst [lindex [lsort $names] 0]]
}

switch $defect {
    register_moved {
        # Move one scripted register 2 um east
        set inst [first_held_register $block]
        shift_east $inst [expr {2 * $dbu}]
        puts "selftest_cases: moved [$inst getName] by 2 um"
    }
    register_missing {
        # Remove one scripted register
        set inst [first_held_register $block]
        puts "selftest_cases: removed [$inst getName]"
        odb::dbInst_destroy $inst
    }
    all_slvt {
        # Swap every LVT and RVT cell to its SLVT twin
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} continue
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
        }
        puts "selftest_cases: $swapped cells swapped to SLVT"
    }
    tiles_spread {
        # Shift tile4 to tile7 east by 8 um, so the channel between tile3 and tile4 grows by 8 um
        for {set index 4} {$index < 8} {incr index} {
            shift_east [$block findInst tile$index] [expr {8 * $dbu}]
        }
        puts "selftest_cases: tile4 to tile7 moved 8 um east"
    }
    tiles_removed {
        # Remove every tile
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "rxbf_tile"} { odb::dbInst_destroy $inst }
        }
        puts "selftest_cases: tiles removed"
    }
    die_squeezed {
        # Narrow the die to 2.2 times its height, as the first floorplan was
        set die [$block getDieArea]
        set width [expr {int(2.2 * [$die dy])}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
        puts "selftest_cases: die narrowed to [expr {double($width) / $dbu}] um"
    }
    feeder_lifted - feeder_aside {
        # Move the first cell of lanes[3].feeder to the middle of its tile, or 30 um east of the tile
        set names {}
        foreach inst [$block getInsts] {
            if {[regexp {^lanes\\\[3\\\]\.feeder\.} [$inst getName]]} { lappend names [$inst getName] }
        }
        if {![llength $names]} { error "no cell of lanes\[3\].feeder in the database" }
        set inst [$block findInst [lindex [lsort $names] 0]]
        set tile [[$block findInst tile3] getBBox]
        lassign [$inst getLocation] x y
        if {$defect eq "feeder_lifted"} {
            $inst setLocation $x [expr {([$tile yMin] + [$tile yMax]) / 2}]
        } else {
            $inst setLocation [expr {[$tile xMax] + 30 * $dbu}] $y
        }
        puts "selftest_cases: moved [$inst getName] ($defect)"
    }
    default { error "unknown case $defect" }
}
write_db $target
