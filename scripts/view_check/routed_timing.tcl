# Routed timing of the view's arcs

set check routed

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc say {text} { puts "$::check: $text" }

proc give_up {text} {
    puts "$::check: FAIL  $text"
    exit 1
}

set corner [setting VIEW_CORNER]
set check "routed $corner"
set database [setting VIEW_DB]
set spef [setting VIEW_SPEF]
set sdc [setting VIEW_SDC]
set table [setting VIEW_TABLE]
set tile_views [setting VIEW_TILE_VIEWS]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
if {$corner ni {slow fast typical}} { give_up "unknown corner '$corner'" }
if {$table eq ""} { give_up "no output file named" }
foreach {what path} [list database $database parasitics $spef constraints $sdc] {
    if {$path eq "" || ![file readable $path]} { give_up "$what '$path' not found" }
}

# Open the routed database
set started [clock seconds]
if {[catch {read_db $database} message]} { give_up "database $database does not read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "database $database holds no block" }
say "[$block getName], [file tail $database], read in [expr {[clock seconds] - $started}] s"

# Find the cell libraries of the corner
#
# These are the files that the view writer reads for the corner: the platform's files of the
# three flavours, the SRAM views (typical only, used at every corner) and, at the top, the
# tile's own view of the same corner.
set process [dict get {slow SS fast FF typical TT} $corner]
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach {family release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
        lappend libraries [file join $platform lib NLDM asap7sc7p5t_${family}_${flavour}_${process}_nldm_$release$suffix]
    }
}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macros} { lappend macros $master }
}
foreach master [lsort $macros] {
    if {$master eq "rxbf_tile"} {
        lappend libraries [file join $tile_views rxbf_tile_$corner.lib]
    } else {
        lappend libraries [file join $platform lib NLDM $master.lib]
    }
}
foreach library $libraries {
    if {![file readable $library]} { give_up "cell library $library not found" }
    if {[catch {read_liberty $library} message]} { give_up "$library does not read: $message" }
}
say "[llength $libraries] Liberty files at $process[expr {[llength $macros] ? ", macros [lsort $macros]" : ""}]"

# Read the constraints as the view writer does
#
# The writer reads the level's SDC in flow mode with RXBF_VIEW_SDC set, which leaves the
# driving cell off the clock port.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(RXBF_VIEW_SDC) 1
if {[catch {read_sdc $sdc} message]} { give_up "constraints $sdc do not read: $message" }
set clocks [all_clocks]
if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} { give_up "one clock named clk expected, found '[get_name $clocks]'" }
if {![llength [get_ports -quiet clk]]} { give_up "no port clk" }

if {[catch {read_spef $spef} message]} { give_up "parasitics $spef do not read: $message" }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Take the derates off
#
# write_timing_model times the block without the SDC's derates, so the routed figures are taken
# without them too. With them, every figure moves by several percent.
unset_timing_derate
say "parasitics from [file tail $spef], propagated clock, no source latency, no derate"

set output [open $table w]

# List the signal ports
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        puts $output "port\t$name\tpower"
        continue
    }
    set direction [get_property $port direction]
    puts $output "port\t$name\t$direction"
    if {$name eq "clk"} continue
    if {$direction eq "input"} { lappend inputs $name } elseif {$direction eq "output"} { lappend outputs $name }
}

# Choose the sample
#
# Every scalar port is taken and, of each bus, its lowest, middle and highest bit, unless
# VIEW_PORTS is all.
proc sample {names} {
    if {[setting VIEW_PORTS sample] eq "all"} { return [lsort -dictionary $names] }
    set scalars {}
    set buses {}
    foreach name $names {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            lappend scalars $name
        }
    }
    set chosen $scalars
    dict for {bus bits} $buses {
        set bits [lsort -integer -unique $bits]
        foreach bit [lsort -integer -unique [list [lindex $bits 0] [lindex $bits [expr {([llength $bits] - 1) / 2}]] [lindex $bits end]]] {
            lappend chosen "$bus\[$bit\]"
        }
    }
    return [lsort -dictionary $chosen]
}
set chosen_inputs [sample $inputs]
set chosen_outputs [sample $outputs]
say "[llength $inputs] inputs and [llength $outputs] outputs, [llength $chosen_inputs] and [llength $chosen_outputs] in the sample"

proc picoseconds {seconds} { return [format %.4f [expr {$seconds * 1e12}]] }

# Measure the clock insertion delay
#
# report_clock_latency gives the earliest and latest arrival at the clock pins, macros counted
# with their own insertion delay, for a rising and a falling clock.
sta::with_output_to_variable text { report_clock_latency -include_internal_latency -clock clk -digits 4 }
set latencies {}
set edge ""
foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
        dict set latencies $edge [list $low $high]
        set edge ""
    }
}
foreach edge {rise fall} {
    if {![dict exists $latencies $edge]} { give_up "report_clock_latency gives no $edge latency" }
    lassign [dict get $latencies $edge] low high
    puts $output "arc\tclk\tinsertion_min\t$edge\t[format %.4f $low]\t-"
    puts $output "arc\tclk\tinsertion_max\t$edge\t[format %.4f $high]\t-"
    say [format "clk %s insertion %.1f to %.1f ps" $edge $low $high]
}

# Measure clock to output
#
# The input delays are removed first, as the writer does, so that only paths launched by the
# clock reach the outputs. The session keeps the SDC's set_load on each output, and each figure is
# recorded with that load: the view's table, indexed by the load beyond the pin, must give the
# routed delay there. The fast view is the hold view and carries the earliest arrival; the slow
# and typical views carry the latest.
set data_inputs [get_ports $inputs]
unset_input_delay $data_inputs
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
say "clock to output at the [expr {$output_side eq "min" ? "earliest" : "latest"}] arrival, at the SDC's load"
proc clock_to_output {names side} {
    set count 0
    foreach name $names {
        set port [get_ports $name]
        set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        foreach edge {rise fall} {
            set ends [find_timing_paths -rise_from [get_clocks clk] -${edge}_to $port -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            set value none
            if {[llength $ends]} { set value [picoseconds [[lindex $ends 0] data_arrival_time]] }
            puts $::output "arc\t$name\tclock_to_output\t$edge\t$value\t[format %.4f $load]"
        }
        if {[incr count] % 20 == 0} { say "clock to output, $count of [llength $names] outputs" }
    }
}
clock_to_output $chosen_outputs $output_side

# Measure again at 2.5 times the SDC's load, between the loads at which the flow set the view's
# tables (none and 1, 2, 3 and 6 times the SDC's) and within the loads that the top gives the
# tile's outputs. Loads are set before the parasitics are read again, since the timer times a
# later load wrongly until then.
foreach name $chosen_outputs {
    set port [get_ports $name]
    set_load [expr {2.5 * [sta::port_ext_pin_cap $port max] * 1e15}] $port
}
if {[catch {read_spef $spef} message]} { give_up "parasitics $spef do not read again: $message" }
say "clock to output at 2.5 times the SDC's load"
clock_to_output $chosen_outputs $output_side
say "clock to output measured on [llength $chosen_outputs] outputs"

# Measure setup and hold at the inputs
#
# Each input in turn is launched at time zero. Setup is the data arrival less the capture clock
# arrival plus the check's own setup time, hold the capture clock arrival less the data arrival
# plus the hold time, and the view keeps the largest of each over every endpoint.
set count 0
foreach name $chosen_inputs {
    set port [get_ports $name]
    set_input_delay 0 -clock clk $port
    foreach {arc side} {setup max hold min} {
        foreach edge {rise fall} {
            set worst ""
            set ends [find_timing_paths -${edge}_from $port -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 2]
            foreach end $ends {
                if {[$end is_output_delay] || [$end target_clk] eq "NULL"} continue
                set arrival [$end data_arrival_time]
                set clock_delay [$end target_clk_delay]
                set margin [$end margin]
                if {$side eq "max"} {
                    set value [expr {$arrival - $clock_delay + $margin}]
                } else {
                    set value [expr {$clock_delay - $arrival + $margin}]
                }
                if {$worst eq "" || $value > $worst} { set worst $value }
            }
            set value [expr {$worst eq "" ? "none" : [picoseconds $worst]}]
            puts $output "arc\t$name\t$arc\t$edge\t$value\t-"
        }
    }
    unset_input_delay $port
    if {[incr count] % 20 == 0} { say "setup and hold, $count of [llength $chosen_inputs] inputs" }
}
say "setup and hold measured on [llength $chosen_inputs] inputs"

close $output
say "done in [expr {[clock seconds] - $started}] s, figures in [file tail $table]"
puts "$check: PASS  [llength $chosen_inputs] inputs, [llength $chosen_outputs] outputs"
