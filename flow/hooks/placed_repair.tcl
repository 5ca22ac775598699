# setup repair on the legalized placement, so that placed timing is judged
# after repair as in the later stages; hold waits for the clock tree
# the detailed placement step sources the platform's parasitics again after
# loading, so the project's are set here
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
