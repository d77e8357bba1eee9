# Constraint and supply checks on a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RXBF_STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
    global failures
    puts "ci_check: FAIL $message"
    incr failures
}
proc pass {message} { puts "ci_check: pass $message" }

set mode $::env(SIGNOFF_MODE)
puts "ci_check: $::env(DESIGN_NAME), $::env(RXBF_STAGE_DB), mode $mode, constraints $::env(RXBF_SDC)"

# Record every query in the SDC that matches nothing
namespace eval ::ci { variable unmatched {} }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci::$command
    proc ::$command {args} [string map [list @ $command] {
        set result [::ci::@ {*}$args]
        if {![llength $result] && "-quiet" ni $args} { lappend ::ci::unmatched "@ $args" }
        return $result
    }]
}
set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $::env(RXBF_SDC)} message]} { fail "constraints do not read: $message" }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::ci::$command ::$command
}
if {[llength $::ci::unmatched]} {
    foreach query $::ci::unmatched { fail "matches nothing: [string range $query 0 160]" }
} else {
    pass "every constraint query matches"
}

# Check for unconstrained endpoints and other setup problems
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set report [utl::redirectStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
    fail "$count unconstrained endpoints"
    puts [string range $report 0 2000]
} elseif {[string trim $report] ne ""} {
    fail "check_setup reports problems"
    puts [string range $report 0 2000]
} else {
    pass "every endpoint is constrained"
}

# Check macros: placed inside the core, on the grid, upright, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name is turned ([$inst getOrient])" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
pass "[llength $macros] macros checked"

# Check supplies: every supply pin on a supply net, and each grid connected
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins unconnected" }
# Cells are not on rows yet after global placement, so the grid is checked on its own there.
set grid_args {}
if {[string match {[23]_[0-3]_*} $::env(RXBF_STAGE_DB)]} { set grid_args -floorplanning }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
        fail "grid [$net getName]: $message"
    } else {
        pass "grid [$net getName] connected"
    }
}

if {$failures} {
    puts "ci_check: $failures failures"
    exit 1
}
puts "ci_check: all checks passed"
