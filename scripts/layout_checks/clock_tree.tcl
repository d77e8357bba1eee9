# Clock skew and insertion delay

set check clock_tree
source [file join [file dirname [info script]] common.tcl]
set corner [setting LAYOUT_CORNER slow]
set check "clock_tree $corner"
if {$corner ni {slow fast}} { give_up "unknown corner '$corner'" }
set limit [setting LAYOUT_SKEW_LIMIT 100]
set block [open_stage]
set level [setting LAYOUT_LEVEL [$block getName]]
set root [setting LAYOUT_ROOT]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# Find the cell libraries of this corner
#
# The releases are those of the platform's configuration. The FF corner also ships a newer
# SIMPLE_RVT file, which the flow does not read.
set process [expr {$corner eq "slow" ? "SS" : "FF"}]
set libraries {}
foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    foreach flavour {LVT RVT SLVT} {
        set library [file join $platform lib NLDM asap7sc7p5t_${family}_${flavour}_${process}_nldm_$release$suffix]
        if {![file readable $library]} { give_up "cell library $library not found" }
        lappend libraries $library
    }
}

# Add the SRAM views and, at the top, the tile view
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "rxbf_tile"} {
        lappend tiles [$inst getName]
    } else {
        lappend srams [$inst getName]
        set view [file join $platform lib NLDM [$master getName].lib]
        if {![file readable $view]} { give_up "no Liberty for [$master getName] ($view)" }
        if {$view ni $libraries} { lappend libraries $view }
    }
}
if {$level eq "rxbf" && ([llength $srams] != 5 || [llength $tiles] != 8)} {
    give_up "[llength $srams] SRAMs and [llength $tiles] tiles found, 5 and 8 expected"
}
set tile_latency 0.0
if {[llength $tiles]} {
    set tile_view ""
    foreach folder [list [file join $root build flow rxbf_tile views] \
                         [file join $root build flow rxbf_tile results asap7 rxbf_tile base]] {
        set candidate [file join $folder rxbf_tile_$corner.lib]
        if {[file readable $candidate]} {
            set tile_view $candidate
            break
        }
    }
    set tile_view [setting LAYOUT_TILE_VIEW $tile_view]
    if {$tile_view eq "" || ![file readable $tile_view]} { give_up "no $corner view of rxbf_tile" }
    lappend libraries $tile_view
    say "tile view [string map [list $root/ {}] $tile_view]"

    # Take the tile's own insertion delay from its view
    #
    # The views give min_clock_tree_path as zero, so the max value serves at both corners. It is
    # added to each tile clk pin's arrival to stand for the tile's registers.
    set text [read [set channel [open $tile_view]]]
    close $channel
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
            $text -> tile_latency]} {
        give_up "the tile view gives no max_clock_tree_path on clk"
    }
    say [format "tile insertion delay from the view %.1f ps" $tile_latency]
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} { give_up "$library does not read: $message" }
}
say "[llength $libraries] Liberty files, $process"

# Read the constraints in func mode
set sdc [setting LAYOUT_SDC [file join $root constraints $level.sdc]]
if {![file readable $sdc]} { give_up "constraints $sdc not found" }
set ::env(SIGNOFF_MODE) func
if {[catch {read_sdc $sdc} message]} { give_up "constraints $sdc do not read: $message" }
if {![llength [get_clocks -quiet clk]]} { give_up "no clock clk in $sdc" }

# Load parasitics: the SPEF beside the database, else an estimate
set spef [file rootname [setting LAYOUT_DB]].spef
if {[file readable $spef]} {
    if {[catch {read_spef $spef} message]} { give_up "$spef does not read: $message" }
    say "parasitics from [file tail $spef]"
} else {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    say "note: parasitics are an estimate from placement, as there is no [file tail $spef]"
}
set_propagated_clock [all_clocks]

# Note a database without a clock tree
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} { incr buffers }
}
if {!$buffers} { say "note: no clock buffers, so the arrivals are those of the unbuffered clock net" }

# Use late arrivals at the slow corner (setup) and early ones at the fast corner (hold)
set edge [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
proc arrival {pin} {
    set value [get_property $pin $::edge]
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
    return $value
}

# Return the minimum, mean and maximum
proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Gather arrivals at register, SRAM and tile clock pins
set macros [concat $srams $tiles]
set registers {}
set sinks {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set owner [get_name [get_cells -of_objects $pin]]
    if {$owner in $macros} continue
    set value [arrival $pin]
    if {$value eq ""} {
        incr unclocked
        continue
    }
    dict set registers $owner $value
    lappend sinks $value
}
if {![dict size $registers]} { give_up "no clocked register" }
if {$unclocked} { failure "$unclocked register clock pins see no clock" }
lassign [statistics [dict values $registers]] low mean high
say [format "registers %6d   min %7.1f  mean %7.1f  max %7.1f ps" [dict size $registers] $low $mean $high]

# The plan clocks each SRAM early by a set offset (the design review, row R25), so the skew counts
# its clk arrival plus that offset, as it counts a tile's arrival plus the tile's own insertion
set sram_early [setting LAYOUT_SRAM_EARLY 0]
if {![string is double -strict $sram_early]} { give_up "LAYOUT_SRAM_EARLY '$sram_early' is not a number" }
foreach {group names offset} [list "SRAM clk" $srams $sram_early "tile clk" $tiles $tile_latency] {
    if {![llength $names]} continue
    set values {}
    foreach name $names {
        set value [arrival [get_pins $name/clk]]
        if {$value eq ""} {
            failure "$name/clk sees no clock"
            continue
        }
        lappend values $value
        lappend sinks [expr {$value + $offset}]
    }
    if {![llength $values]} continue
    lassign [statistics $values] low mean high
    say [format "%-8s %6d   min %7.1f  mean %7.1f  max %7.1f ps" $group [llength $values] $low $mean $high]
}
if {[llength $tiles]} {
    say [format "skew counts each tile clk arrival plus the tile's own %.1f ps" $tile_latency]
}
if {[llength $srams]} {
    say [format "skew counts each SRAM clk arrival plus the planned early offset of %.1f ps" $sram_early]
}

# Measure the spread of the top registers on tile ports
if {[llength $tiles]} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $tiles]] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk" || [string match scan_* $port]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set port_registers {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
        set name [get_name $cell]
        if {[dict exists $registers $name]} { dict set port_registers $name [dict get $registers $name] }
    }
    if {![dict size $port_registers]} { give_up "no top register drives or captures a tile port" }
    lassign [statistics [dict values $port_registers]] low mean high
    say [format "tile port registers %d, mean %.1f ps, spread %+.1f to %+.1f ps" \
        [dict size $port_registers] $mean [expr {$low - $mean}] [expr {$high - $mean}]]
    set port_figure [format "port registers %+.1f/%+.1f ps" [expr {$low - $mean}] [expr {$high - $mean}]]
}

# Judge the skew at the slow corner
#
# Skew is at most 100 ps per level at SS. The fast corner is reported only.
lassign [statistics $sinks] low mean high
set skew [expr {$high - $low}]
set insertion [format "insertion %.1f/%.1f/%.1f ps" $low $mean $high]
if {$corner eq "slow"} {
    figure [format "skew %.1f ps, limit %g ps" $skew $limit]
    if {$skew > $limit} { failure [format "skew %.1f ps is over %g ps" $skew $limit] }
} else {
    figure [format "skew %.1f ps (not judged at FF)" $skew]
}
figure $insertion
if {[info exists port_figure]} { figure $port_figure }
if {![file readable $spef]} { figure "wires estimated" }
say [format "skew %.1f ps over %d clock pins (%s)" $skew [llength $sinks] $insertion]
finish
