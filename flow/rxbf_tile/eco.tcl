# Timing repair after the clock tree

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RXBF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
