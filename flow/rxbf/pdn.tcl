# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails to M5 and M6 for the strip and north region, M7 straps over all, an M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts from the default array stand 34 nm apart, under the 45 nm spacing rule of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts need the wider pitch, or the GDS wires check fails.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M5 pins to the M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rxbf_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M6}

# Join the SRAMs' M4 pins to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
