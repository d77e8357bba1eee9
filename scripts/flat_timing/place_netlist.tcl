# Placement netlist and parasitics

foreach path $::env(FLAT_LIBERTY) {
    read_liberty $path
}
read_db $::env(FLAT_ODB)

# Drop cells that carry no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1; break }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
puts "place_netlist: leaving out [llength $physical] physical-only masters"
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "place_netlist: wrote $::env(FLAT_NETLIST)"

# Estimate the wires from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "place_netlist: wrote $::env(FLAT_SPEF)"
