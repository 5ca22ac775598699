# one closing round on the routed layout, judged and repaired on sign-off's
# extraction of that layout
#
# every repair before this one ran on estimates of wires that were not yet
# routed, or before other nets were routed again: the timing ECO's hold
# repair on its own wire loads, then its routing, its antenna rounds and the
# router's marker rounds, which route the clk trunk anew (route-12: 8
# markers on clk after the ECO); route-12 then missed hold by 0.024 ns at
# the fast corner from u_ring.u_registers.mem_wdata_lo[4] into a crossbar
# memory's A_DIN[4], a path that the ECO had passed at a margin of 0.05 ns
# on its estimates
#
# the round reads the layout that the last round left (or the marker stage's
# on the first) with sign-off's extraction of it at the slow and fast
# corners and judges it with the functional constraints:
# - closed: setup, slew and load met and hold met at both corners; the round
#   writes its status file and changes nothing
# - else the memory pins over their limits get buffers of their own, the
#   load, slew, setup (without new buffers) and hold repairs run on the
#   extraction, then
#   hold once more after the load repair's new nets, the changed cells are
#   legalized and the changed nets routed again; the router's marker stage
#   follows in the Makefile, and the next round judges the result
# the last allowed round only judges
#
# every repair of the round times on the extraction that it read: the
# resizer's parasitics source stays unset, so that no net that the round has
# not made is estimated again and no step builds a driver's tree from the
# incremental global route (see repair_timing_extracted below)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOSING_SOURCE)/6_final.odb
source flow/parasitics.tcl
source flow/eco_nets.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
read_spef -corner slow $::env(CLOSING_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CLOSING_PARASITICS)/fast_1p32V_m40C.spef

# the constraints do not change, and the limits set below stay out of them
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# repair_timing sets the resizer's parasitics source to detailed routing
# whenever no net of the layout is left without wires (design_is_routed),
# and the source stays so for the rest of the session; with it, each step
# that builds a driver's tree (the setup repair's rebuffer, the load
# repair's buffering) builds it from the incremental global route, whose
# route of a net that an earlier step of the round changed can miss some of
# its loads, and the resizer then stops (RSZ-0074: found route to 1 pins,
# expected 2); the rounds therefore run repair_timing with the routed test
# answering no, which keeps the source unset: nets that the round has not
# made keep sign-off's extraction, new nets get estimate_new_nets' wire
# loads, and no tree is ever built from the global route
# the OpenROAD release that the flow runs must still hold that switch, or
# this procedure stops the round
proc repair_timing_extracted {args} {
  if {[string first {est::set_parasitics_src "detailed_routing"} [info body repair_timing]] < 0
      || [string first {[design_is_routed]} [info body repair_timing]] < 0} {
    utl::error FLW 979 "closing round: repair_timing no longer sets the parasitics source from design_is_routed"
  }
  rename ::design_is_routed ::closing_design_is_routed
  proc ::design_is_routed {args} { return 0 }
  set code [catch {repair_timing {*}$args} result options]
  rename ::design_is_routed {}
  rename ::closing_design_is_routed ::design_is_routed
  return -options $options $result
}

proc worst_slack {path_delay corner} {
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 975 "closing round: no $path_delay path at the $corner corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path [lrange $paths 1 end] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc judge {round} {
  set figures [dict create \
    setup_slow [worst_slack max slow] \
    hold_slow [worst_slack min slow] \
    hold_fast [worst_slack min fast] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  set text {}
  dict for {name value} $figures {
    lappend text "$name [format %.3f $value]"
  }
  utl::info FLW 976 "closing round $round judged: [join $text {, }]"
  report_tns -max -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 3 \
    > $::env(REPORTS_DIR)/closing_electrical_$round.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format end \
    > $::env(REPORTS_DIR)/closing_hold_$round.rpt
  set hold_met [expr {[dict get $figures hold_slow] >= 0 && [dict get $figures hold_fast] >= 0}]
  set rest_met [expr {[dict get $figures setup_slow] >= 0
                      && [dict get $figures slew_violations] == 0
                      && [dict get $figures capacitance_violations] == 0}]
  return [expr {$hold_met && $rest_met}]
}

# the status file names the layout that the rounds end with: the one judged
# here, closed or with misses left once the last allowed round is reached
set round $::env(CLOSING_ROUND)
set closed [judge $round]
if {$closed || $round >= $::env(CLOSING_ROUNDS)} {
  if {$closed} {
    utl::info FLW 977 "closing round $round: the layout is closed, nothing changed"
    set status closed
  } else {
    utl::warn FLW 978 "closing round $round: misses left after [expr {$round - 1}] repairs"
    set status open
  }
  set stream [open $::env(CLOSING_STATUS) w]
  puts $stream "$status $::env(CLOSING_SOURCE)"
  close $stream
  exit 0
}

set before [net_signatures]
set masters [cell_masters]
remove_fillers
global_route -start_incremental

# the load repair buffers every net over 1 ns, as in the timing ECO; the
# flow's slew and load margins hold here too
buffer_macro_pins $::env(REPORTS_DIR)/closing_electrical_$round.rpt sg13g2_buf_4
estimate_new_nets $before
set_max_transition 1.0 [current_design]
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_new_nets $before
# the setup repair sizes cells, swaps pins, clones gates and takes buffers
# out, but puts none in: with the parasitics source unset the resizer has no
# tree for a net to rebuffer (RSZ-0075), so each try would only warn
repair_timing_extracted -setup -skip_buffering -setup_margin 0.05 -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing_extracted -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
estimate_new_nets $before
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_new_nets $before
repair_timing_extracted -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

legalize_changed $masters
route_changed $before
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
