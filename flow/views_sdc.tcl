source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# extracted parasitics first, so that the port budgets count from the
# registers' mean arrival on the routed layout
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

set ::clock_tree_built 1
source constraints/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
