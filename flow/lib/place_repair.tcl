# Setup repair after detailed placement

# Ideal clocks still: repair setup only, and leave hold for after the tree. The worst paths get
# the effort here and the total is left to the repair after the tree. Past about 600 moves the
# tile gained 4 ps in 12 minutes, so the count is capped.
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) 5
repair_timing_helper -setup -skip_last_gasp -max_iterations 600
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
