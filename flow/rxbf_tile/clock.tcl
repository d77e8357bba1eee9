# Tile clock tree settings

# Estimate clock wires on M5 instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
