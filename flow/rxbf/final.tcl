# Final report settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename every net that shares its name with an instance
#
# The clock scripts name each buffer's output net after the buffer. A SPEF reader takes the internal
# nodes of such a net (NAME:N) for pins of the instance NAME and drops the net's parasitics, which
# left 159 clock nets unextracted in sign-off of top-route-2a.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet "${name}_net"] ne "NULL"} { error "final: ${name}_net exists already" }
    $net rename "${name}_net"
    incr renamed
}
puts "final: $renamed nets renamed apart from their instances"
