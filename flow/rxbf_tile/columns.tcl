# Band and steering register columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Index rows by their lower edge
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[dict get $rows [lindex $row_ys 0]] getSite] getWidth]

# Collect taps and endcaps by row
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# Group registers into banks, one per register and one per tap of the products
set word_bits {band_product_ii 20 band_product_qq 20 band_product_iq 20 band_product_qi 20 band_coefficients 24}
set column_bits 25
set banks {}
foreach inst [$block getInsts] {
    # Database names keep the netlist's escaped brackets
    if {![regexp {^(.*\.)?((band|steer)_\w+)\\?\[(\d+)\\?\]\$_} [$inst getName] -> path leaf kind bit]} continue
    set word [expr {[dict exists $word_bits $leaf] ? [dict get $word_bits $leaf] : $column_bits}]
    set tier [expr {[string match band_product* $leaf] ? "product" : $kind}]
    set bank [list $tier $leaf [expr {$bit / $word}]]
    dict lappend banks $bank [list [expr {$bit % $word}] $inst]
}
if {![dict size $banks]} { error "columns: no band_ or steer_ registers found" }

# Rank banks in pipeline order; registers not listed follow in name order
set ::stage_order {
    band_product_ii band_product_qq band_product_iq band_product_qi band_centre_1 band_sum_i band_sum_q band_centre_2 band_result band_centre_3
    steer_beam0_ii steer_beam0_qq steer_beam0_iq steer_beam0_qi steer_beam1_ii steer_beam1_qq
    steer_beam1_iq steer_beam1_qi steer_product0_i steer_product0_q steer_product1_i steer_product1_q
    steer_sum0_i steer_sum0_q steer_sum1_i steer_sum1_q
}
proc bank_rank {bank} {
    lassign $bank kind leaf word
    set rank [lsearch -exact $::stage_order $leaf]
    if {$rank < 0} { set rank [llength $::stage_order] }
    return [format "%03d %s %03d" $rank $leaf $word]
}

# Place the tiers at fractions of the core height: band products and sums above the middle,
# steering towards the south pins
set tiers {product 0.64 band 0.47 steer 0.30}
set tier_rows [expr {int(0.17 * [$core dy] / $row_height)}]
set placed 0
foreach {kind height} $tiers {
    set members {}
    dict for {bank bits} $banks {
        if {[lindex $bank 0] eq $kind} { lappend members [list [bank_rank $bank] $bank] }
    }
    set members [lsort -index 0 $members]
    if {$kind eq "steer"} { set members [lreverse $members] }
    set columns [llength $members]
    if {!$columns} continue

    set left [expr {[$core xMin] + 0.08 * [$core dx]}]
    set pitch [expr {0.84 * [$core dx] / $columns}]
    set base_y [expr {[$core yMin] + int($height * [$core dy] / $row_height) * $row_height}]
    set base_index [lsearch -exact $row_ys $base_y]

    set column 0
    foreach member $members {
        set bank [lindex $member 1]
        set x [expr {int(($left + $column * $pitch) / $site_width) * $site_width}]
        foreach item [dict get $banks $bank] {
            lassign $item bit inst
            if {$bit >= $tier_rows} { error "columns: [lindex $bank 1] is taller than its tier" }
            set row [dict get $rows [lindex $row_ys [expr {$base_index + $bit}]]]
            lassign [$row getOrigin] row_x row_y
            set width [[$inst getMaster] getWidth]

            # Step over taps in this row
            set slot_x $x
            if {[dict exists $taps $row_y]} {
                foreach span [dict get $taps $row_y] {
                    lassign $span tap_left tap_right
                    if {$tap_right > $slot_x && $tap_left < $slot_x + $width} { set slot_x $tap_right }
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $slot_x $row_y
            $inst setPlacementStatus FIRM
            incr placed
        }
        incr column
    }
    puts [format "columns: %s tier, %d columns at %.2f um pitch from row y %.3f um" \
        $kind $columns [expr {double($pitch) / $dbu}] [expr {double($base_y) / $dbu}]]
}
puts "columns: $placed registers placed and held"
