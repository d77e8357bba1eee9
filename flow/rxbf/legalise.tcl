# Legalisation reach over the tiles
#
# The lane feeders sit in the south strip and drive the tiles' cal_reference pins on their north
# edge, so those nets cross a tile. A repair buffer that the resizer puts on such a net can land
# over the middle of a tile, about 35 um from the nearest row beside it and 55 um from the rows
# above and below, while the legaliser's default reach is 500 sites (27 um) across and 100 rows
# (27 um) up or down. The global-routing stage then stopped with DPL-0036 on one such buffer, and
# with the tiles of the second layout of release 1.2 the placement stage stopped so on wire9005, a
# buffer of the placement's own repair. Every detailed_placement of the stages that source this
# file (placement, global routing and the ECO rounds) reaches 80 um unless its caller gives a reach
# of its own.
if {[info commands ::rxbf_reach_detailed_placement] eq ""} {
    rename ::detailed_placement ::rxbf_reach_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} { lappend args -max_displacement {80 80} }
        rxbf_reach_detailed_placement {*}$args
    }
}
