# Top pins

source $::env(RXBF_ROOT)/flow/lib/pins.tcl

# Span of an anchor on the edge, as fractions of the die width
proc anchor_span {anchor from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {$anchor eq "die"} { return [list $from $to] }
    set inst [$block findInst $anchor]
    if {$inst eq "NULL"} { error "pins: unknown anchor $anchor" }
    set box [$inst getBBox]
    set low [expr {[$box xMin] + $from * [$box getDX]}]
    set high [expr {[$box xMin] + $to * [$box getDX]}]
    return [list [expr {double($low - [$die xMin]) / [$die dx]}] [expr {double($high - [$die xMin]) / [$die dx]}]]
}

# Expand name[first:last] into bit names in that order
proc expand_pins {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
        } else {
            lappend names $word
        }
    }
    return $names
}

# Place the groups of the pin order file
set placed 0
set order [open $::env(RXBF_PIN_ORDER)]
while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words edge anchor from to
    set names [expand_pins [lrange $words 4 end]]
    pin_group $edge $::env(RXBF_PIN_LAYER_V) $names {*}[anchor_span $anchor $from $to]
    incr placed [llength $names]
}
close $order

# Require every signal port in the file
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
puts "pins: $placed of $ports signal ports placed from [file tail $::env(RXBF_PIN_ORDER)]"
if {$placed != $ports} { error "pins: the pin order file places $placed pins for $ports signal ports" }
