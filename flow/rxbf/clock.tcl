# Top clock tree settings

# Estimate clock wires on M5 instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
#
# The tree builder puts every macro on one macro tree and would clock the SRAMs with the tiles,
# whose own trees add their insertion delay. The SRAMs are hung on the register tree after it is
# built (eco.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
