source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# timing on sign-off's extraction of the routed database
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/eco_electrical_before.rpt

# pins and places of every net, to find the nets that the repair touches
proc net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# load, slew, setup and hold repair with the fill taken out
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin 0.05 -verbose
# only new and resized cells move in legalization: the rest is locked
# around it, so that the routes of untouched nets stay
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 981 "timing ECO: [llength $locked] cells locked in legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# wires of changed nets are taken out and routed again
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  # the router rips up and reroutes the clk trunk, with its non-default rule,
  # beside changed nets and left it starting off its pin in a trial on
  # route-05 (RCX-0114, ODB-0395); such nets are routed anew from their guides
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]
      || [$net getNonDefaultRule] ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 980 "timing ECO: $changed nets changed"
global_route -end_incremental
set ::all_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$::all_args
source flow/hooks/detail_route_antennas.tcl
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
