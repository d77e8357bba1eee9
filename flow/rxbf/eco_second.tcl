# Top timing ECO, second round: hold and slew repaired on the first round's extraction
#
# The first round's hold repair left capture.error_banks[0].entries[97] into the scan input of
# beam_adder.beam_components[0].quad_east_carry[9] at -4.2 ps (top-route-4), the same slack as on
# the database before that round (-4.5 ps), while its own report after repair read +5.0 ps. The
# resizer times its moves on wires that it estimates from placement for every net, so the
# extracted wires that the stage reads are not what it repairs against. This round reads the first
# round's routed result and its extraction (the stage gives it a results folder of its own) and
# mends hold by inserting buffers at the failing pins, judged on the extracted wires, and slew by
# a larger drive of the same function. The shared script then legalises, routes and extracts as in
# the first round.

# The library's slew limit, which sign-off checks, and the margin below it at which a driver is
# given a larger drive, in ps
set ::slew_limit_ps 320.0
set ::slew_margin_ps 10.0
# Buffer used to delay a data pin for hold
set ::hold_buffer_cell BUFx2_ASAP7_75t_R

rename repair_timing rxbf_stock_repair_timing
proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [rxbf_stock_repair_timing {*}$args]
    }
    upsize_slew_drivers
    pad_hold_pins $::hold_margin
}

# An instance by the name that the timer prints, with or without escaped brackets
proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
    }
    return $inst
}

# Standard cells that drive a pin within the margin of its slew limit at the slow corner
#
# The timer lists the pins over a limit tightened by the margin. The hardened tiles' input pins
# carry no limit of their own, so the tightened limit is set on the design only for this listing,
# their pins are left out, and a limit far above any slew stands in its place afterwards.
proc slew_drivers {} {
    set_max_transition [expr {$::slew_limit_ps - $::slew_margin_ps}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 1e6 [current_design]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [db_inst $inst_name]
        if {$inst eq "NULL"} { error "eco: no instance for $inst_name in the slew report" }
        if {![[$inst getMaster] isCore]} continue
        set iterm [$inst findITerm $pin_name]
        if {[$iterm isInputSignal]} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![[$driver getMaster] isCore]} continue
            set inst $driver
        }
        if {$inst ni $drivers} { lappend drivers $inst }
    }
    return $drivers
}

# The next larger drive of a cell's own function and threshold voltage that the flow may use
proc larger_drive {master_name} {
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base drive suffix vt]} { return "" }
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> other]} continue
        if {$other <= $drive || ![usable $name]} continue
        if {$best eq "" || $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

proc upsize_slew_drivers {} {
    set db [ord::get_db]
    foreach pass {1 2 3} {
        set insts [slew_drivers]
        puts "eco: slew pass $pass, [llength $insts] drivers within $::slew_margin_ps ps of the limit"
        if {![llength $insts]} return
        set changed 0
        foreach inst $insts {
            set name [$inst getName]
            if {[$inst isDoNotTouch]} {
                puts "eco:   $name left as it is"
                continue
            }
            set old [[$inst getMaster] getName]
            set new [larger_drive $old]
            if {$new eq ""} {
                puts "eco:   $name: no larger drive than $old"
                continue
            }
            $inst swapMaster [$db findMaster $new]
            puts "eco:   $name: $old to $new"
            incr changed
        }
        if {!$changed} return
    }
}

# Pins below the hold margin at the fast corner, worst first, with their setup slack
proc hold_pins {margin} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui $margin] -sort_by_slack]
    return [lmap path_end $ends {list [$path_end pin] [$path_end slack]}]
}

# Delay each failing data pin by buffers in front of it, measured on the extracted wires
#
# A pin's count of buffers comes from the delay that one buffer adds in the pass before, and a pin
# is padded only while its setup slack at the slow corner stays above the setup margin, with each
# buffer counted at three times its fast delay there (top-route-4: a BUFx2 that added 10 ps of hold
# at the fast corner took 23.5 ps of setup at the slow one).
proc pad_hold_pins {margin} {
    set master [[ord::get_db] findMaster $::hold_buffer_cell]
    set step 10e-12
    set added 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set pins [hold_pins $margin]
        puts "eco: hold pass $pass, [llength $pins] pins below [ps $margin] ps, [format %.1f [expr {$step * 1e12}]] ps a buffer"
        if {![llength $pins]} break
        set padded {}
        foreach item $pins {
            lassign $item pin slack
            set name [get_full_name $pin]
            set setup [sta::time_ui_sta [get_property $pin slack_max]]
            set count [expr {int(ceil(($margin - $slack) / $step))}]
            if {$setup - $count * 3.0 * $step < $::setup_margin} {
                puts "eco:   $name: hold [ps $slack] ps, setup [ps $setup] ps leaves no room"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            for {set i 1} {$i <= $count} {incr i} {
                incr added
                set buffer [odb::dbInst_create $::block $master "eco_hold_$added"]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $::block "eco_hold_net_$added"]
                [$buffer findITerm Y] connect $net
            }
            $iterm connect $net
            lappend padded [list $pin $slack $count]
            puts "eco:   $name: hold [ps $slack] ps, setup [ps $setup] ps, $count buffers"
        }
        if {![llength $padded]} break
        # Measure what one buffer added
        set gains {}
        foreach item $padded {
            lassign $item pin before count
            set after [sta::time_ui_sta [get_property $pin slack_min]]
            lappend gains [expr {($after - $before) / $count}]
        }
        set step [expr {max(3e-12, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    puts "eco: $added hold buffers inserted"
}

source [file join [file dirname [info script]] eco_top.tcl]
