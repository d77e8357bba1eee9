# Released wires of the nets that the ECO leaves unchanged

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(RXBF_ECO_STEP) eq "restore"} {
    load_design eco/routed.odb 5_route.sdc
} else {
    load_design 6_1_fill.odb 5_route.sdc
}
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco
set started [clock seconds]

# Read the nets that the ECO routes, and in the check the nets given back or kept beside them
set ours [dict create]
set released [dict create]
set lists [list $eco_dir/changes.txt]
if {$::env(RXBF_ECO_STEP) eq "check"} { lappend lists $eco_dir/wires.txt }
foreach path $lists {
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set words [split $line " "]
        switch [lindex $words 0] {
            rerouted - kept { dict set ours [lindex $words 1] 1 }
            released { dict set released [lindex $words 1] 1 }
        }
    }
    close $channel
}

# Find the area of the ECO's own routes, one GCell wider on each side
set gcell 570
set x0 ""
foreach name [dict keys $ours] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set area [list [expr {$x0 - $gcell}] [expr {$y0 - $gcell}] [expr {$x1 + $gcell}] [expr {$y1 + $gcell}]]
puts "wires: the ECO routes within [lmap value $area {format %.1f [expr {$value / 1000.0}]}] um"

# Check the area for markers, and list for each marker the nets and cells that it names
#
# The router checks the design as it stood when first asked, so each session checks once.
proc area_markers {label} {
    set report $::env(REPORTS_DIR)/5_5_wires_$label.rpt
    drt::check_drc -box $::area -output_file $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [lmap {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
        lmap {match kind name} [regexp -all -inline {(net|inst):(\S+)} $names] { set name }
    }]
    puts "wires: $label: [llength $markers] markers in the ECO's area"
    return $markers
}

proc ours_in {names} {
    foreach name $names {
        if {[dict exists $::ours $name] || [string match eco_* $name]} { return 1 }
    }
    return 0
}

# Check that no marker in the area joins a net given back to the ECO's nets or cells
#
# The area holds markers that the router leaves as they are in the routed database (188 on the
# first run, of end-of-line, corner and metal spacing and minimum width), so only those between
# the two kinds count.
if {$::env(RXBF_ECO_STEP) eq "check"} {
    set clashes 0
    foreach names [area_markers check] {
        set given 0
        foreach name $names {
            if {[dict exists $released $name]} { set given 1 }
        }
        if {$given && [ours_in $names]} {
            puts "wires:   marker on [join $names { }]"
            incr clashes
        }
    }
    if {$clashes} { error "wires: $clashes markers name the ECO's routes" }
    exit
}

# Open the released database, and a copy of the routed one to take wires back from
set release [odb::dbDatabase_create]
odb::read_db $release $::env(RXBF_ECO_RELEASE_DB)
set release_block [[$release getChip] getBlock]
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/eco/routed.odb
set routed_block [[$routed getChip] getBlock]

proc encoding {wire} {
    if {$wire eq "NULL"} { return {} }
    set items {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend items [$wire getOpcode $i] [$wire getData $i]
    }
    return $items
}

proc copy_wire {net source} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$source ne "NULL"} {
        [odb::dbWire_create $net] append $source
    }
}

# Find the nets outside the ECO whose wires differ from the release
#
# The detailed router reworks pin connections of nets that no edit touched: on this top the
# non-default-rule clock nets at the same points in every run (the release's second timing ECO
# rewrote them too), and signal nets beside the new cells. The wires are copied between databases
# as they are encoded, so the pins that they name must keep their ids, as every pin outside the
# ECO does.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $ours $name]} continue
    set old [$release_block findNet $name]
    if {$old eq "NULL"} { error "wires: $name is neither in the release nor routed by the ECO" }
    if {[encoding [$net getWire]] ne [encoding [$old getWire]]} { lappend touched $name }
}
puts "wires: [llength $touched] nets outside the ECO differ from the release, [expr {[clock seconds] - $started}] s"

# Put the released wires back, and keep the router's where a released wire meets the ECO's routes
foreach name $touched {
    copy_wire [$block findNet $name] [[$release_block findNet $name] getWire]
}
set kept {}
foreach names [area_markers released] {
    if {![ours_in $names]} continue
    foreach name $names {
        if {$name in $touched && $name ni $kept} {
            copy_wire [$block findNet $name] [[$routed_block findNet $name] getWire]
            lappend kept $name
        }
    }
}

# Record the nets and hand the final stage its database
set channel [open $eco_dir/wires.txt w]
foreach name $touched {
    puts $channel "[expr {$name in $kept ? "kept" : "released"}] $name"
}
close $channel
puts "wires: [expr {[llength $touched] - [llength $kept]}] nets given their released wires back,\
    [llength $kept] kept as routed beside the ECO: [join $kept { }]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "wires: [expr {[clock seconds] - $started}] s"
