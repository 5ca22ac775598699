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

# the constraints do not change, and the wire loads set below stay out of them
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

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

# a gate with no stronger size that drives a long net is slower than its
# slew limit shows: on route-06 a sg13g2_nand4_1 into 100 fF (1.80 ns) and a
# sg13g2_a221oi_1 into 110 fF (2.18 ns) took 3.4 ns of the worst path, and
# the setup repair can size but not buffer an extracted net (RSZ-0075), so
# the load repair buffers every net over 1 ns (eco-05: 664 buffers, setup
# -2.151 to -0.829 ns against eco-04); the limit stays out of the
# constraints written above
set_max_transition 1.0 [current_design]
# the flow's slew and load margins hold here too: without them route-08's
# ECO left 9 of its own long-wire buffers over their load limit (wire58691,
# 369 fF against 300) and a sg13g2_buf_1 driving a C memory's data input
# over the macro's slew limit, once routed
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# a net that the load repair makes has no extraction and would be timed with
# its pin loads alone (EST-0027): eco-01's worst path ran through such a net,
# a new sg13g2_buf_1 that drove 373 fF once routed; each new net gets the
# wire capacitance that route-05's slow extraction gives a net of its fanout
# per um of its half-perimeter (medians of 37,548 nets from
# scripts/wire_cap_per_length.py), and the setup repair then sizes its
# driver for it
proc wire_ff_per_um {loads} {
  if {$loads <= 1} { return 0.202 }
  if {$loads <= 3} { return 0.216 }
  if {$loads <= 7} { return 0.253 }
  return 0.278
}
proc estimate_new_nets {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set estimated 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $before [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set farads [expr {$length * [wire_ff_per_um [expr {[llength $xs] - 1}]] * 1e-15}]
    set_load [sta::capacitance_sta_ui $farads] [get_nets [$net getName]]
    incr estimated
  }
  utl::info FLW 982 "timing ECO: $estimated new nets given a wire load"
}
estimate_new_nets $before
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin 0.05 -verbose
# the hold buffers split nets after the load repair, and route-08's worst
# memory input slews sat behind them (hold56436 into wire58791 into bank 2's
# C memory A_DIN[18]), so the load repair runs again on the nets they made
# and hold is mended once more after it
estimate_new_nets $before
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_new_nets $before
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
