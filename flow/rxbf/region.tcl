# North logic region

# The region holds the engine and the capture unit through legalisation only. Given to global
# placement among the fixed tiles, it made the placer diverge (GPL-0305): the placer counts the
# area of every fixed macro of the die against the region, whose free area then comes out negative.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tile_top [[[$block findInst tile0] getBBox] yMax]
set centre [expr {([[[$block findInst tile3] getBBox] xMax] + [[[$block findInst tile4] getBBox] xMin]) / 2}]
set half [expr {int($::env(RXBF_NORTH_REGION) * $dbu / 2)}]
set region_box [list [expr {($centre - $half) / $site_width * $site_width}] [expr {$tile_top + int($::env(RXBF_CHANNEL) * $dbu)}] \
    [expr {($centre + $half) / $site_width * $site_width}] [$core yMax]]

# Synthesis is flat, so only registers keep the name of their unit. A combinational cell joins the
# region when the registers and macros on both sides of it, found through nets of up to 32 sinks,
# belong to the engine, the capture unit, the snapshot arbiter or the SRAMs. Wider nets (clock,
# reset, enables) are not followed, since they would tie every unit to every other.
set region_units {^(rls_engine|capture|snapshot_arbiter|snapshot_ram[01]|covariance_ram[01]|coefficient_ram)\.}

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# Mark combinational cells reached from a set of pins, forward along outputs or backward along inputs
proc cone {pins direction} {
    set seen [dict create]
    set queue $pins
    while {[llength $queue]} {
        set next {}
        foreach iterm $queue {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > 33} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[sequential $inst]} continue
                if {$direction eq "forward" && ![$other isInputSignal]} continue
                if {$direction eq "backward" && ![$other isOutputSignal]} continue
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name $inst
                foreach pin [$inst getITerms] {
                    if {$direction eq "forward" && [$pin isOutputSignal]} { lappend next $pin }
                    if {$direction eq "backward" && [$pin isInputSignal]} { lappend next $pin }
                }
            }
        }
        set queue $next
    }
    return $seen
}

# Sort the boundary pins of sequential cells and ports into the units' and the others'
set own_outputs {}
set own_inputs {}
set other_outputs {}
set other_inputs {}
foreach inst [$block getInsts] {
    if {![sequential $inst]} continue
    set own [regexp $region_units [$inst getName]]
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL"} continue
        if {[$pin isOutputSignal]} {
            if {$own} { lappend own_outputs $pin } else { lappend other_outputs $pin }
        } elseif {[$pin isInputSignal]} {
            if {$own} { lappend own_inputs $pin } else { lappend other_inputs $pin }
        }
    }
}

# Take cells that touch the units and no other register, macro or port
set own [dict merge [cone $own_outputs forward] [cone $own_inputs backward]]
set others [dict merge [cone $other_outputs forward] [cone $other_inputs backward]]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set direction [expr {[$iterm isInputSignal] ? "forward" : "backward"}]
        set pins {}
        foreach pin [[$iterm getInst] getITerms] {
            if {$direction eq "forward" && [$pin isOutputSignal]} { lappend pins $pin }
            if {$direction eq "backward" && [$pin isInputSignal]} { lappend pins $pin }
        }
        if {![sequential [$iterm getInst]]} {
            dict set others [[$iterm getInst] getName] [$iterm getInst]
            set others [dict merge $others [cone $pins $direction]]
        }
    }
}

set region [odb::dbRegion_create $block north_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region north_logic]
set registers 0
set logic 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[sequential $inst]} {
        if {![regexp $region_units $name]} continue
        incr registers
    } elseif {[dict exists $own $name] && ![dict exists $others $name]} {
        incr logic
    } else {
        continue
    }
    $group addInst $inst
}
if {!$registers} { error "region: no engine or capture registers found" }
puts [format "region: north_logic %.1f x %.1f um with %d registers and %d logic cells (%d cells touch both sides)" \
    [expr {double([lindex $region_box 2] - [lindex $region_box 0]) / $dbu}] \
    [expr {double([lindex $region_box 3] - [lindex $region_box 1]) / $dbu}] $registers $logic \
    [llength [lmap name [dict keys $own] { if {[dict exists $others $name]} { set name } else continue }]]]
