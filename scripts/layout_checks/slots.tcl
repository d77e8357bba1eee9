# Scripted register slots

set check slots
source [file join [file dirname [info script]] common.tcl]
set limit [setting LAYOUT_SLOT_LIMIT 1.0]

# Read the slots from the floorplan
#
# flow/rxbf_tile/columns.tcl runs at the tapcell step and is the only step before it that holds
# cells FIRM (taps are LOCKED), so the FIRM cells of that database are the scripted registers.
set results [setting LAYOUT_RESULTS]
set slot_path [setting LAYOUT_SLOT_DB]
if {$slot_path eq ""} {
    foreach name {2_3_floorplan_tapcell.odb 2_floorplan.odb} {
        if {[file readable [file join $results $name]]} {
            set slot_path [file join $results $name]
            break
        }
    }
}
if {$slot_path eq "" || ![file readable $slot_path]} { give_up "no floorplan database with the slots in '$results'" }
set slot_db [odb::dbDatabase_create]
if {[catch {odb::read_db $slot_db $slot_path} message]} { give_up "$slot_path does not read: $message" }
set slots {}
foreach inst [[[$slot_db getChip] getBlock] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    dict set slots [$inst getName] [$inst getLocation]
}
odb::dbDatabase_destroy $slot_db
say "[dict size $slots] scripted registers in [file tail $slot_path]"
if {![dict size $slots]} { give_up "no scripted register held FIRM in [file tail $slot_path]" }

# Compare each register's lower-left corner with its slot
set block [open_stage]
set worst 0.0
set worst_name ""
set missing 0
set moved 0
set released 0
dict for {name slot} $slots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        if {$missing <= 10} { failure "$name is missing" }
        continue
    }
    lassign $slot slot_x slot_y
    lassign [$inst getLocation] x y
    set distance [expr {hypot([microns [expr {$x - $slot_x}]], [microns [expr {$y - $slot_y}]])}]
    if {[$inst getPlacementStatus] ne "FIRM"} { incr released }
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
    if {$distance > $limit + 1e-6} {
        incr moved
        if {$moved <= 10} { failure [format "%s moved %.3f um from its slot" $name $distance] }
    }
}
if {$missing > 10} { failure "[expr {$missing - 10}] more registers missing" }
if {$moved > 10} { failure "[expr {$moved - 10}] more registers moved" }
if {$released} { say "$released registers no longer FIRM" }

figure [format "%d registers, worst %.3f um%s, limit %g um" [dict size $slots] $worst \
    [expr {$worst_name eq "" ? "" : " ($worst_name)"}] $limit]
if {$missing} { figure "$missing missing" }
if {$moved} { figure "$moved moved" }
finish
