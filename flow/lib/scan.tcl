# Scan insertion on the database

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Replace every DFFHQN flop by the SDFH of the same drive and Vt
proc scan_swap_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
        set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        if {$scan_master eq "NULL"} { error "scan: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]" }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
        }
        incr swapped
    }
    set remaining 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} { incr remaining }
    }
    if {$remaining > 0} { error "scan: $remaining flops have no scan twin" }
    puts "scan: swapped $swapped flops, SE on $enable_port"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine over vertical stripes, from the north end of the first stripe. An even
# stripe count brings the chain back to the north edge, where the scan pins are.
proc scan_serpentine {insts stripes} {
    if {![llength $insts]} { return {} }
    set keyed {}
    foreach inst $insts { lappend keyed [list {*}[scan_center $inst] $inst] }
    set keyed [lsort -integer -index 0 $keyed]
    set per_stripe [expr {int(ceil(double([llength $keyed]) / $stripes))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $keyed [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
        set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
        foreach item [lsort -integer $direction -index 1 $members] { lappend order [lindex $item 2] }
    }
    return $order
}

# Move the first stage of a synchroniser directly ahead of its second stage, so that no chain
# continues from the first stage into other logic or ends on it.
proc scan_keep_pair {order first second} {
    set order [lsearch -all -inline -not -exact $order $first]
    set index [lsearch -exact $order $second]
    if {$index < 0} { error "scan: [$second getName] is not in the chain" }
    return [linsert $order $index $first]
}

proc scan_output_net {iterm label} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $label]
        $iterm connect $net
    }
    return $net
}

# Drop a net and its driver once nothing reads it (the RTL's tie-offs for scan_out)
proc scan_release_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set used 1 }
        }
        if {!$used} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs { scan_release_net $input }
        }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Connect one chain. Each element is a scan flop, or {instance scan_in_pin scan_out_pin} for a
# hardened block whose own chain comes first.
proc scan_connect_chain {label in_port out_port elements} {
    set block [ord::get_db_block]
    set net [scan_port_net $in_port]
    set count 0
    foreach element $elements {
        if {[llength $element] == 3} {
            lassign $element inst in_pin out_pin
            set in_iterm [$inst findITerm $in_pin]
            set old [$in_iterm getNet]
            if {$old ne "NULL"} { $in_iterm disconnect; scan_release_net $old }
            $in_iterm connect $net
            set out_iterm [$inst findITerm $out_pin]
            set old [$out_iterm getNet]
            if {$old ne "NULL"} { $out_iterm disconnect; scan_release_net $old }
            set net [odb::dbNet_create $block "${label}_[$inst getName]_$out_pin"]
            $out_iterm connect $net
        } else {
            [$element findITerm SI] connect $net
            set net [scan_output_net [$element findITerm QN] "${label}_q$count"]
            incr count
        }
    }

    # Drive the port through a buffer, since the last QN may already feed an output port
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    if {$old ne "NULL"} { $bterm disconnect; scan_release_net $old }
    set port_net [odb::dbNet_create $block "${label}_out"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RXBF_SCAN_BUFFER)] "${label}_out_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: $label $in_port -> [llength $elements] elements ($count flops) -> $out_port"
}
