# Flat timing session

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set tag "$corner $mode"
set started [clock seconds]
set problems {}

proc say {text} {
    puts "flat_timing: $::tag: $text"
    flush stdout
}

proc problem {text} {
    lappend ::problems $text
    say "problem: $text"
}

proc require_file {path} {
    if {![file readable $path]} { problem "missing file $path" }
}

proc report_verdict {args} {
    set verdict [expr {[llength $::problems] ? "FAIL" : "PASS"}]
    puts "flat_timing: result $::corner $::mode $verdict [join $args { }] problems=[llength $::problems]"
    exit 0
}

# Check the inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
set cell_libs {}
foreach threshold {LVT RVT SLVT} {
    foreach family {AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120} {
        set stem asap7sc7p5t_[string map [list % ${threshold}_${process}_nldm] $family]
        set found [glob -nocomplain $platform/lib/NLDM/$stem.lib $platform/lib/NLDM/$stem.lib.gz]
        if {[llength $found] != 1} {
            problem "no single Liberty file for $stem"
            continue
        }
        lappend cell_libs [lindex $found 0]
    }
}
set sram_libs {}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend sram_libs $platform/lib/NLDM/$sram.lib
}

set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
foreach path [concat $sram_libs [list $top_netlist $tile_netlist $sdc]] {
    require_file $path
}
if {$top_spef ne "" || $tile_spef ne ""} {
    require_file $top_spef
    require_file $tile_spef
}
if {[llength $problems]} { report_verdict }

# Read the libraries
# The ASAP7 cells come first, so that the session works in ps and fF. The SRAM views are typical
# and serve both corners.
say "reading [llength $cell_libs] cell libraries at $process and [llength $sram_libs] SRAM views"
foreach path [concat $cell_libs $sram_libs] {
    read_liberty $path
}

# Read and link the netlists
say "reading [file tail $top_netlist] and [file tail $tile_netlist]"
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes rxbf]} {
    problem "rxbf did not link"
    report_verdict
}

set tiles {}
foreach instance [get_cells -quiet tile*] {
    if {[get_property $instance ref_name] eq "rxbf_tile"} { lappend tiles [get_name $instance] }
}
set tiles [lsort $tiles]
if {$tiles ne {tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7}} {
    problem "tile instances are {$tiles}, not tile0..tile7"
}
say "linked rxbf with [llength $tiles] tiles, [sta::network_leaf_instance_count] leaf cells"

# Read the parasitics
# A SPEF written for the other level would flood the log with names not found, so the header's
# design name is checked before the file is read.
proc spef_design {path} {
    set design ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $file
    return $design
}

if {$top_spef eq ""} {
    problem "parasitics not read (development run)"
} else {
    foreach {path design} [list $top_spef rxbf $tile_spef rxbf_tile] {
        set found [spef_design $path]
        if {$found ne $design} { problem "$path is for design '$found', not $design" }
    }
    if {[llength $problems]} { report_verdict }
    say "reading [file tail $top_spef]"
    if {![read_spef $top_spef]} { problem "$top_spef was not read" }
    foreach tile $tiles {
        say "reading [file tail $tile_spef] into $tile"
        if {![read_spef -path $tile $tile_spef]} { problem "$tile_spef was not read into $tile" }
    }
}

# Read the constraints
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
} else {
    problem "ideal clocks (development run)"
}
say "reading [file tail $sdc]"
read_sdc $sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Squeeze the clock for the self-test
if {[info exists ::env(FLAT_SQUEEZE)] && $::env(FLAT_SQUEEZE) ne ""} {
    set period [expr {[get_property [get_clocks clk] period] - $::env(FLAT_SQUEEZE)}]
    say "self-test: clock period squeezed to [format %.0f $period] ps"
    create_clock -name clk -period $period [get_ports clk]
    if {$::env(FLAT_CLOCKS) eq "propagated"} { set_propagated_clock [get_clocks clk] }
}

# Tighten the transition limit for the self-test
if {[info exists ::env(FLAT_SLEW_LIMIT)] && $::env(FLAT_SLEW_LIMIT) ne ""} {
    say "self-test: transition limit of $::env(FLAT_SLEW_LIMIT) ps on every pin"
    set_max_transition $::env(FLAT_SLEW_LIMIT) [current_design]
}

# Check the constraints
if {[llength [all_clocks]] != 1} {
    problem "expected one clock, found [llength [all_clocks]]"
}
say "check_setup"
set findings [string trim [sta::redirect_string_begin; check_setup -verbose; sta::redirect_string_end]]
if {$findings ne ""} {
    puts $findings
    problem "check_setup is not clean"
}

# Report the annotation
# A driver whose net reaches no load (an unused SRAM read bit) carries no timing and is left out.
proc drives_a_load {pin} {
    set found 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} { set found 1; break }
    }
    $pins finish
    return $found
}

if {$top_spef ne ""} {
    set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set missing {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            if {$name ne ""} { say $name }
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && ![drives_a_load $pin]} {
            incr unloaded
        } else {
            lappend missing $name
        }
    }
    say "$unloaded unannotated drivers have no load"
    foreach name [lrange $missing 0 19] {
        say "not annotated: $name"
    }
    if {[llength $missing]} { problem "[llength $missing] loaded drivers without full parasitics" }
}

# Report the timing
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
say "timing $check"
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [sta::endpoint_violation_count $side]
set paths [sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout input_pin net} -digits 1
    sta::redirect_string_end]
puts $paths
set report [open $::env(FLAT_REPORT) w]
puts $report $paths
close $report
report_check_types -violators -max_slew -max_capacitance
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
if {$slew_violations > 0} { problem "$slew_violations pins over their transition limit" }
if {$cap_violations > 0} { problem "$cap_violations pins over their capacitance limit" }
foreach reference [array names ::clock_arrival::chosen] {
    say "port budgets count from [lindex [split $reference ,] 1]"
}

if {$worst > 1e20} {
    problem "no $check check was timed"
    set worst_text none
} else {
    set worst_text [format %.1f $worst]
    if {$worst < 0} { problem "$check slack $worst_text ps" }
}
say "done in [expr {[clock seconds] - $started}] s"
report_verdict check=$check wns=$worst_text tns=[format %.1f $total] failing=$failing \
    max_slew=$slew_violations max_cap=$cap_violations
