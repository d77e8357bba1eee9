# North region members before legalisation

# Take buffers that repair has put inside the region into its group, so that the legaliser keeps
# them where repair placed them instead of pushing them out of the fence
set block [ord::get_db_block]
set region [$block findRegion north_logic]
if {$region ne "NULL"} {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "region_join: $joined cells joined north_logic"

    # Let the legaliser pull members in from up to 70 um (in microns here) outside, where global
    # placement left the engine's outer cells; the default of 500 sites and 100 rows stops with
    # DPL-0017
    set ::env(DETAIL_PLACEMENT_ARGS) "-max_displacement {70 70}"
}
