# Timing summary of one stage in func mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RXBF_STAGE_DB)
set ::SIGNOFF_MODE func
read_sdc $::env(RXBF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 1_* $::env(RXBF_STAGE_DB)]} {
    puts "timing: netlist only, wires not estimated"
} else {
    estimate_parasitics -placement
}
puts "timing: $::env(DESIGN_NAME) $::env(RXBF_STAGE_DB), func mode, ideal clocks"

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
