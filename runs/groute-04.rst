groute-04: the global-route hook's run time and the slack lost after its setup repair
======================================================================================

This run takes route-08's tree database (``4_cts.odb``, from the saved stages of route-08) through
the pieces of the global-route step in scripted sessions: pin access, global routing, then
``flow/hooks/routed_checks.tcl`` step by step with a database and a slow-corner path report at each
step. The global route equals route-08's in wire length (10,075,665 um) and has no overflow, and two
sessions gave the same slack at every endpoint. Sessions ran on 2 or 4 threads on a shared machine,
where route-08 ran on 12.

Load repair time
----------------

In route-08 the hook's ``repair_design`` took 4,771 s, and its log shows 45 legalizations inside it
(``DPL-0005`` between the repair's progress lines). These come from the global router. Each time
the repair updates the parasitics of a changed net, the router reroutes the net, and when that
leaves overflow it rips up every net in the overflowed gcells and routes them again, up to 30
times, then legalizes the whole design. The repair leaves its buffers unlegalized. Here 51 of its
385 buffers stood inside a memory outline, and the legalization after the repair moved 254 of
them, up to 219 um.

The hook now allows overflow while ``repair_design`` runs (``grt::set_allow_congestion 1``). The
incremental route after the legalization clears the setting, so it reroutes the moved nets with
the overflow loop and fails on overflow as before::

    [INFO RSZ-0034] Found 312 slew violations.
    [INFO RSZ-0036] Found 83 capacitance violations.
    [INFO RSZ-0038] Inserted 385 buffers in 382 nets.
    Took 684 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
    [INFO GRT-0009] rerouting 667 nets.
    Total          4532838       1144191           25.24%             0 /  0 /  0
          0* |  ... |   -1.685 |     -748.1 |    -1095.1 |   2869 | u_ready_queue.g_entry\[12\].u_progress_gate.u_gate/GATE

The repair that groute-03 suggested, on placement estimates ahead of global routing (in the
pre-hook), was run as well. It took 89 s for 111 slew and 37 load violations and 102 buffers, but
the hook's repair on global-route parasitics after it met 11 overflow loops in its first 36,000
nets, where route-08's met 9. That session was stopped after 22 minutes.

=====================================  ========  ===============  ================
Hook's load repair                     route-08  placement first  overflow allowed
=====================================  ========  ===============  ================
Threads                                12        2                4 (2)
Time (s)                               4,771     over 1,300       684 (767)
Legalizations inside the repair        45        11 at 36,000     0
Slew and load violations found         312, 84   not reached      312, 83
Buffers inserted, nets                 381, 382  not reached      385, 382
Overflow after the incremental route   0         not reached      0
Setup repair start, WNS (ns)           -1.685    not reached      -1.685
Setup repair start, TNS (ns)           -747.8    not reached      -748.1
Setup repair start, failing endpoints  2,874     not reached      2,869
=====================================  ========  ===============  ================

The figures in parentheses are the 2-thread session. The setup repair is not bound by the router. A
30 s profile early in it showed the timer and its threads. It took 2,982 s on 4 threads here, and
the hold repair 1,054 s. These repairs were not changed.

Slack after the setup repair
----------------------------

The setup repair of this run stopped after 3,100 iterations at -0.680 ns and -69.7 ns of TNS
(route-08: 4,100 iterations, -0.638 ns), although it was given ``-max_iterations 400``. The worst
20 endpoints were read at its end, at the end of the hold repair and after the legalization and
incremental route that follow. The table gives those that lead either list:

=====================================================  =========  ========  ======
Endpoint (slow corner, ns)                             Setup end  Hold end  Routed
=====================================================  =========  ========  ======
u_ready_queue.u_parked.read_link_q[5]                  -0.268     -0.268    -0.713
u_ready_queue.order[106]                               -0.680     -0.680    -0.682
u_ready_queue.g_entry[12].u_progress_gate.u_gate/GATE  -0.620     -0.620    -0.676
u_xbar.capture[18]                                     -0.619     -0.619    -0.619
g_bank[3].u_bank.c_read_word[27]                       -0.616     -0.616    -0.616
u_xbar.capture[11]                                     +0.238     +0.238    -0.543
u_xbar.capture[20]                                     +0.005     +0.005    -0.541
u_ready_queue.order[377]                               -0.464     -0.464    -0.512
Design WNS                                             -0.680     -0.680    -0.713
Design TNS                                             -69.7      -69.6     -94.0
=====================================================  =========  ========  ======

The hold repair (152 buffers) changed no failing setup path. Two endpoints lost 0.34 ns, both with
margin left (``g_bank[2].u_bank.u_dependency.u_macro/B_MEN`` from +0.527 to +0.191 ns). None of the
worst 20 paths after routing passes a hold buffer. The loss comes with the legalization and the
incremental route after the hold repair. The legalization moved 1,194 cells, at most 62.6 um
(route-08: 62.6 um), and 181 endpoints lost more than 0.1 ns.

The paths that lost most pass nets whose cells neither moved nor changed size, but whose routes
grew. ``u_xbar.capture[11]`` loses 0.78 ns on the net from ``wire53297`` to the register, whose
route grew from 482 to 1,685 um, on an unchanged half-perimeter of 377.5 um::

    after the load repair:  net53296  wire 0.059 pF
    after the hook:         1    0.316    0.414    0.357   11.151 ^ wire53297/X (sg13g2_buf_4)

Between the load repair and the end of the hook, 165 nets whose cells were all unchanged were
given longer routes, 14.5 mm in all, and the longest of them carry crossbar and memory-input
signals. In the router's code only its overflow loop reroutes a net whose pins stay where they
were. The hold repair ran that loop to its end twice near its iteration 140 (two whole-design
legalizations, then 88 ``GRT-0304`` warnings), as route-08's did once, and the incremental route
after the last legalization runs it whenever the 1,297 nets that it reroutes leave overflow. The
slack of ``u_xbar.capture[11]`` read +0.238 ns at the ends of the setup and hold repairs and
-0.543 ns only after the final re-estimate. The repairs do not see these nets, because during a
repair the estimator refreshes only the nets that the repair changed.

Route-08's own result shows the same thing at its worst path. Against this run's global route,
433 nets with unchanged pins had longer routes after route-08's hook (its antenna repair
included), 26 mm in all. Among them is ``u_xbar.capture[13]``, whose route grew from 727 to
2,477 um, so that a scan flop of the smallest drive carries 0.395 pF::

         4    0.395    2.490    1.824    5.146 ^ u_xbar.capture[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                     -1.349   slack (VIOLATED)

That path launches at 3.322 ns and captures at 3.021 ns. The 0.3 ns of skew and the hold buffers at
the memory inputs (152 here, 271 in route-08), which follow from the memories' clocks arriving after
their registers' (a lead of -0.300 ns at the fast corner), belong to the current tree and will
change with the new one. The legalization that makes room for those buffers, and so the number of
nets that it disturbs, changes with them. The overflow loop in the crowded channels and the
reroutes that no repair reads will remain.

Proposed fix, not yet run: allow overflow during the setup and hold repairs as well, so that no
whole-design legalization and rip-up happens inside them, and after the last incremental route
estimate again and repair setup once more on the worst endpoints before the antenna repair. The
measure is the count of unchanged nets with longer routes and the slack lost across the last
incremental route.

Not checked
-----------

The hook's changed version was not run to its end with the antenna repair and the clock report,
and the step's total time was not measured. The overflow that triggered each loop was not located,
so the link to the buffers over the memories rests on their positions and on the loops being gone.
The placement-first repair was not run to the end of its load repair. The setup repair ended
earlier than route-08's, so the paths were read on a state 0.04 ns worse than route-08's. Whether
the rerouted nets were changed during the hold repair's loop or in the final incremental route was
not separated. A database saved during the hook cannot be resumed: read again, the router's grid
holds none of the other nets (0.00% usage on its first incremental route), so every probe ran in
one session from the tree database.
