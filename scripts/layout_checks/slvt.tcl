# Threshold-voltage mix

set check slvt
source [file join [file dirname [info script]] common.tcl]
set block [open_stage]
set limit [setting LAYOUT_SLVT_LIMIT 25]

# Count standard cells by threshold flavour
array set count {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        incr count($flavour)
    } else {
        incr count(other)
    }
}
set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
if {!$total} { give_up "no standard cells in the database" }
say "LVT $count(L), RVT $count(R), SLVT $count(SL), other $count(other), total $total"

# Judge the SLVT share
set share [expr {100.0 * $count(SL) / $total}]
figure [format "SLVT %.1f%% of %d cells, limit %g%% (LVT %d, RVT %d, SLVT %d)" \
    $share $total $limit $count(L) $count(R) $count(SL)]
if {$share > $limit} { failure [format "SLVT share %.1f%% is over %g%%" $share $limit] }
finish
