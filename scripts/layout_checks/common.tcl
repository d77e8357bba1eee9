# Layout check helpers

set failures {}
set figures {}

# Read a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Print a progress or detail line
proc say {text} { puts "$::check: $text" }

# Record a failure
proc failure {text} {
    lappend ::failures $text
    puts "$::check: failure: $text"
}

# Record a figure for the summary line
proc figure {text} { lappend ::figures $text }

# Print the result line and leave
proc finish {} {
    set summary [join $::figures ", "]
    if {[llength $::failures]} {
        if {$summary eq ""} { set summary [lindex $::failures 0] }
        puts "$::check: FAIL  $summary"
        exit 1
    }
    if {$summary eq ""} {
        puts "$::check: FAIL  no figure measured"
        exit 1
    }
    puts "$::check: PASS  $summary"
    exit 0
}

# Stop at once on a missing input
proc give_up {text} {
    failure $text
    finish
}

# Open the stage database of the check
proc open_stage {} {
    set path [setting LAYOUT_DB]
    if {$path eq "" || ![file readable $path]} { give_up "database '$path' not found" }
    if {[catch {read_db $path} message]} { give_up "database $path does not read: $message" }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { give_up "database $path holds no block" }
    say "[$block getName], [file tail $path]"
    return $block
}

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Fill, decap, tap and endcap cells count as neither cells nor area
proc physical_only {master} {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} { return 1 }
    return [string match -nocase {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] \
        || [string match {TAPCELL*} [$master getName]]
}

proc standard_cell {master} {
    return [expr {![$master isBlock] && [string match CORE* [$master getType]] && ![physical_only $master]}]
}
