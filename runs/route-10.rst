route-10 and route-11: the routes' balance and the slew limit at global route, on route-09's tree
=================================================================================================

route-09's routed base layout read -3.110 ns on sign-off's extraction against -1.292 ns at the end of
its global-route hook. Two runs were started from route-09's saved stages through the tree step,
each in a clean clone with ``build/`` linked to a new folder under ``/var/cache`` holding copies of
route-09's synthesis, floorplan, placement and tree results, on the flow's 12 threads, side by
side with route-09's ECO:

- route-10, commit edecd8d: the global-route hook with the leaf balance on the routes' parasitics
  (commit 1b3ee86, groute-07), which route-09 did not have.
- route-11, commit acc49f1: the same with the load repair of the hook held to 1.0 ns of slew, less
  the flow's 20% margin, as the timing ECO already is.

Commit 1b3ee86 changes ``flow/hooks/clock_balance.tcl``, which the tree step sources too, but only
in code that runs at the global-route stage (the tree stage's rounds, labels, far sinks and
updates are the same commands), so the tree results were taken over unchanged. Their files were
dated after the commits, since the project's stale-stage check judges by dates.

Why the slew limit (route-09, probes on its saved databases)
------------------------------------------------------------

Sign-off's slow extraction of route-09's routed base layout was set beside the flow's slow
estimate on its global-route database (``estimate_parasitics -global_routing -spef_file``), net by
net, 90,395 nets:

=========================  ======  ==============================
Estimated total at GRT     Nets    Sign-off / estimate, median (p90)
=========================  ======  ==============================
5 to 20 fF                 26,086  0.790 (1.084)
20 to 50 fF                12,998  0.957 (1.619)
50 to 100 fF                5,999  1.111 (1.793)
over 100 fF                 2,585  1.253 (1.798)
all nets, summed           90,395  1.094
=========================  ======  ==============================

The long nets are extracted heavier than they were estimated, and the worst path shows it: net
``_029071_``, a two-pin net of 314 um half perimeter from a ``sg13g2_nand4_1``, was estimated at
79 fF and extracted at 140 fF on 530 um of routed wire; ``_029081_`` from a ``sg13g2_nor4_2`` 27
against 51 fF. Both gates have no stronger size, and the Liberty slew limit lets them drive such
nets (2.50 ns of slew at the nand4). On route-09's global routes 3,606 pins were over 0.8 ns of
slew, and the worst path there also ran through a 604 fF net from one ``sg13g2_buf_16`` with 2.42
ns of slew at its far end. Commit acc49f1 sets the ECO's 1.0 ns limit before the hook's load repair.

Global-route step
-----------------

From each run's ``5_1_grt.log``; route-09 for comparison (its hook without the routes' balance):

=========================================  ================  ================  ================
Figure                                     route-09          route-10          route-11
=========================================  ================  ================  ================
Load repair: slew / load violations        not read          299 / 71          1,212 / 56
Load repair: buffers, time                 not read, 692 s   352, 497 s        1,019, 2,186 s
Register spread after the balance (slow)   1.244 ns          0.707 ns          0.921 ns
Setup repair end: WNS / TNS (ns)           -1.172 / -605.9   -1.221 / -734.2   -0.258 / -111.6
Setup repair time                          2,853 s           3,242 s           3,101 s
After the round's incremental route        not read          -1.245 / -108.6   -0.822 / -94.7
After the antenna repair, end of hook      -1.292 / -313.1   -1.236 / -114.8   -1.019 / -124.3
Hold at the end of the hook                -0.158            -0.053            -0.011
Hook time                                  4,343 s           5,105 s           6,191 s
Global-route stage                         88 min            98 min            118 min
=========================================  ================  ================  ================

The routes' balance takes the register spread on the routes from 1.244 to 0.707 ns on this
placement (groute-07 on cts-06's: 0.641 ns); its worst registers (3.101 ns) are the gated far
sinks and east-channel chains that groute-07 named. It does not move the worst path, which is the
ready queue's order matrix (``order[*]`` into ``order[106]``) through weak gates into long nets, so
the setup repair ends at -1.221 ns as route-09's did. With the slew limit, the setup repair ends
at -0.258 ns and -111.6 ns of TNS, its worst endpoint a memory read word
(``g_bank[0].u_bank.c_read_word[30]``); the order-matrix paths are no longer the worst there.

route-11 then gives back 0.56 ns in the incremental route after its setup and hold repairs and
0.20 ns in the antenna repair. Its worst path at the end of the hook starts at
``u_xbar.capture[98]``, a ``sg13g2_sdfrbpq_1`` in a memory channel whose Q drives 312 fF at 1.97 ns
of slew (1.53 ns), a net that the setup repair had seen shorter; 572 pins are over 0.8 ns again at
the end of the hook (147 over 1.0 ns), against 3,606 in route-09.

A closing load repair does not mend it (probe on route-11's database)
---------------------------------------------------------------------

A session on route-11's ``5_1_grt.odb`` routed it again (-0.880 ns, -194.3 ns of TNS, hold -0.070
ns on a fresh global route), then ran the hook's load repair with the 1.0 ns limit and an
incremental route: 198 slew, 16 fanout and 17 load violations, 162 buffers, 454 s, and -1.336 ns
and -236.0 ns after it. The worst path then ran through a ``sg13g2_buf_1`` that the fanout repair
had put on an eight-load net of 186 fF (0.95 ns). A load repair after the setup repair needs a
setup repair after it in turn, so this was not committed; the slack that the incremental route
and the antenna repair give back stays open.

Routed base layouts
-------------------

route-10's detailed routing took 6,099 s and its antenna rounds 2,074 s (17:31 to 19:48), with
8,532,417 um of wire (route-09: 8,372,065 um); its base GDS was written at 20:02. Sign-off's slow
extraction of it (the ECO's input) reads -3.690 ns and -2,886.6 ns of TNS, hold -0.156 ns, against
route-09's -3.110, -2,806.0 and -0.152. Its worst path is route-09's kind, on the same cells:
``order[219]`` to ``order[106]`` through the ``sg13g2_nand4_1`` ``_109882_`` into 173 fF (3.08 ns
of slew, 2.50 ns) and the ``sg13g2_a221oi_1`` ``_164329_`` into 149 fF (2.92 ns, 2.41 ns). The
routes' balance alone does not reach the routed layout's worst paths, which are these nets.

route-11's detailed routing took 7,173 s (from 18:16) and its antenna rounds were running when this
record was written; its routed base layout has not been read. Both runs' ECOs, final variants and
sign-off had not run; the two build folders keep their stages for the next session.
