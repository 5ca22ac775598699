source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source flow/parasitics.tcl
source flow/hooks/clock_common.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the port budgets count from the registers' mean arrival on the tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# timing repair, both corners
# the gates' enables come through the queue's insertion logic and fail by
# more than sizing can mend; they are set aside while setup is repaired, so
# that the repair reaches the data paths, and are reported as they are
set gate_enables [get_pins -of_objects [get_cells -hier *u_gate] -filter "name == GATE"]
set_false_path -setup -to $gate_enables
# the worst fifth of the failing endpoints only: with all of them, route-06's
# first try ran 880 iterations in 37 minutes, the worst slack unchanged
# from the 100th on; the hook after global routing repairs them all
set ::env(TNS_END_PERCENT) 20
repair_timing_helper -setup
unset ::env(TNS_END_PERCENT)
# sourcing the constraints again adds to them and takes no exception away:
# until this was unset, route-06's constraints from the tree on, and every
# repair after it, left the gate enables out of setup
unset_path_exceptions -setup -to $gate_enables
source $::env(FUNCTIONAL_SDC)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/hooks/clock_report.tcl

write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
