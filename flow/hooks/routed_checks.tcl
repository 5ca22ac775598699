# slew, load, setup and hold repair on global-route parasitics, in the
# flow's order: repair_design with the routes closed, legalization and the
# incremental route of the nets that it changed, then setup and hold
#
# in route-05 repair_design ran with the incremental route open and took 38
# of the hook's 71 minutes (route-06, closed and with the margins: 42); the
# setup repair stopped on its own after 1,800 iterations and 12 minutes
# there (-max_iterations does not bound the iteration count that the repair
# prints, which passed 4,000 in a repair on the routed database)
# a second round after the antenna repair stopped route-06 at once with
# EST-0104 (inconsistent parasitics state) in its repair_design, after the
# first round had ended at -0.892 ns and the antenna repair had found no
# violation, so the repairs run once
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the round's number is kept apart from the balance's own loop variable,
# which the sourced balance sets in this procedure's scope (route-10's log
# named the round 5)
proc routed_repair_round {repair_round} {
  estimate_parasitics -global_routing
  # the load repair leaves its buffers where it made them, some over the
  # memories, and their nets can overflow until legalization moves them. The
  # router's overflow loop then reroutes every net in the overflowed gcells
  # 30 times and legalizes the whole design, for each such update (45 times
  # and most of route-08's 4,771 s). Overflow is allowed during the repair and
  # checked by the incremental route below, whose call clears the setting.
  grt::set_allow_congestion 1
  # a gate with no stronger size that drives a long net passes the Liberty
  # slew limit and still costs the worst paths 2 ns once routed: route-09's
  # worst path on sign-off's extraction ran through a sg13g2_nand4_1 into
  # 140 fF (2.00 ns) and a sg13g2_a221oi_1 into 108 fF (1.82 ns), whose nets
  # the global routes had estimated at 79 and 101 fF. Sign-off extracts nets
  # of over 100 fF at a median 1.25 times the global routes' estimate (1.11
  # from 50 to 100 fF), so the load repair here holds every net to the
  # 1.0 ns that the timing ECO applies, less the flow's slew margin (3,606
  # pins over 0.8 ns on route-09's global routes); the limit goes on into
  # the base stages' saved constraints from 5_1_grt.sdc on, which only the
  # flow's own reports read, while the timing ECO, the views and sign-off's
  # modes read the committed constraints
  set_max_transition 1.0 [current_design]
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_$repair_round.rpt

  # the tree's leaves balanced again on the global routes' parasitics before
  # the timing repairs, which then see the clock that routing will give; on
  # placement estimates the balance missed a few tree nets whose routes detour
  # around the east channels' macros, and their leaves came up to 1.4 ns late
  # (groute-05). It follows the load repair, since a load repair after the
  # balance's incremental routes stopped at once with EST-0104 (groute-07)
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set ::balance_stage route
  source flow/hooks/clock_chains.tcl
  source flow/hooks/clock_balance.tcl
  # the balance's edits leave the estimator in a state that stops the next
  # repair at once (EST-0104, groute-07); estimating on the placement and
  # then on the routes again clears it
  estimate_parasitics -placement

  # the incremental route stays closed during the timing repair, as in the
  # stock flow: held open, it stopped route-06's setup repair after 1,370
  # iterations with GRT-0229 (an edge usage of 65,535)
  estimate_parasitics -global_routing
  repair_timing_helper -setup -max_iterations 2000
  repair_timing_helper -hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_$repair_round.rpt
  estimate_parasitics -global_routing
  puts "routed repair round $repair_round:"
  report_worst_slack -max -digits 3
  report_tns -digits 1
  report_worst_slack -min -digits 3
}

routed_repair_round 1
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source flow/hooks/clock_report.tcl
