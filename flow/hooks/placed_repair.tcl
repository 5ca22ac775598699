# setup repair on the legalized placement, so that placed timing is judged
# after repair as in the later stages; hold waits for the clock tree
# the detailed placement step sources the platform's parasitics again after
# loading and estimates with them, so the project's are set and every net
# estimated again here; without the new estimate the repair worked on the
# platform's figures and route-06 read -0.129 ns after it and -0.520 ns
# after the next estimate
source flow/parasitics.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
