source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# hold in shift mode: test_mode clocks the ring registers from clk and
# scan_en is free, so capture paths between the ring tree and the clk tree
# are timed on one clock and get hold buffers here; the stitched chains will
# be repaired in this pass as well
set ::clock_tree_built 1
source constraints/shift.sdc
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 1
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 1

write_db $::env(RESULTS_DIR)/4_3_cts_shift_hold.odb
