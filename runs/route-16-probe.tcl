# route-16's probe of the closing rounds' repairs in the routed case: not a
# stage of the flow, not run by make or CI (runs/route-16.rst)
#
# the head of flow/eco_closing.tcl at commit a8a01a0, copied down to its
# round judgement, then the round's setup repair with buffering allowed, its
# hold repair, its load repair and its last hold repair, with none of the
# round's memory-pin buffers or first load repair ahead of them, so that no
# net of the layout is without wires when the setup repair starts
# (design_is_routed answers 1), the case in which repair_timing sets the
# parasitics source to detailed routing; PROBE_MODE=extracted runs the
# round's repair_timing_extracted, PROBE_MODE=stock the tool's repair_timing
#
# run from a checkout of a8a01a0 on route-16's marker-stage layout and its
# round 1 extraction, one work folder a mode:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#     WORK_HOME=/var/cache/probe16_MODE FLOW_VARIANT=probe_MODE \
#     CLOSING_SOURCE=build/flow/results/ihp-sg13g2/yeovil_tsu/markers \
#     CLOSING_PARASITICS=build/signoff/closing_input_1/parasitics \
#     PROBE_MODE=MODE ECO_SETUP_ITERATIONS=2000 \
#     run RUN_SCRIPT=runs/route-16-probe.tcl RUN_LOG_NAME_STEM=probe
#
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

set round 1
judge 1

set before [net_signatures]
remove_fillers
global_route -start_incremental
puts "probe: design_is_routed before the setup repair: [design_is_routed]"
set rt_body [info body repair_timing]
puts "probe: repair_timing holds the switch: [expr {[string first {est::set_parasitics_src "detailed_routing"} $rt_body] >= 0}]"
if {$::env(PROBE_MODE) eq "extracted"} {
  set rt repair_timing_extracted
} else {
  set rt repair_timing
}
puts "probe: mode $::env(PROBE_MODE), setup repair with buffering allowed"
$rt -setup -setup_margin 0.05 -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
$rt -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
estimate_new_nets $before
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_new_nets $before
$rt -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "probe: done without error"
