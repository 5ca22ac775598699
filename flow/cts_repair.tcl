source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# timing repair on the built tree, both corners, in a session of its own so
# that the tree is kept as 4_1_cts.odb; the port budgets count from the
# registers' mean arrival on the tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/hooks/clock_report.tcl

write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
