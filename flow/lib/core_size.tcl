# Core size from the scan netlist

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        incr flops
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Derive the core from the routed cell area of an earlier run, or else from growth over synthesis
set util $::env(RXBF_CORE_UTIL)
if {[info exists ::env(RXBF_ROUTED_AREA)]} {
    set growth [expr {$::env(RXBF_ROUTED_AREA) / $cell_area}]
} else {
    set growth $::env(RXBF_GROWTH)
}
set core_area [expr {($cell_area * $growth + $macro_area) / $util}]
set site 0.054
set row 0.27
set width $::env(RXBF_CORE_WIDTH)
if {[info exists ::env(RXBF_WIDTH_TCL)]} { source $::env(RXBF_WIDTH_TCL) }
set width [expr {round($width / $site) * $site}]
set rows [expr {int(ceil($core_area / $width / $row / 2.0)) * 2}]
if {[info exists ::env(RXBF_MIN_CORE_ROWS)] && $rows < $::env(RXBF_MIN_CORE_ROWS)} {
    set rows $::env(RXBF_MIN_CORE_ROWS)
}
set height [expr {$rows * $row}]
set margin [expr {10 * $site}]
set vertical_margin [expr {2 * $row}]

puts [format "core_size: %d cells, %d flops, scan-netlist cell area %.1f um2, macros %.1f um2" \
    $cells $flops $cell_area $macro_area]
puts [format "core_size: core %.1f um2 at %.0f%% with growth %.2f -> %.3f x %.3f um (%d rows)" \
    $core_area [expr {100 * $util}] $growth $width $height $rows]

set out [open $::env(WORK_HOME)/core.mk w]
puts $out "# Written by flow/lib/core_size.tcl from 1_synth.odb"
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $vertical_margin}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $vertical_margin \
    [expr {$margin + $width}] [expr {$vertical_margin + $height}]]
puts $out [format "export RXBF_SCAN_CELL_AREA = %.1f" $cell_area]
close $out
