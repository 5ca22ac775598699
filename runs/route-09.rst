route-09: make signoff from a clean checkout of commit 8810c22, the run of release 1.0
======================================================================================

route-09 is one ``make signoff`` from a clean clone of commit 8810c22 into an empty build folder
(``build/`` linked to a new folder under ``/var/cache``), started at 08:49 on this 15-core machine,
on the flow's 12 threads, beside single- and three-thread probe sessions (groute-07). It is the run
that release 1.0 is made from. It is the first full run of the reworked clock tree of commits
28d5130 and b6ccb4f, of the global-route hook of commit 78d7683 and of the ECO load repair of
commit 881e012. The session's stop ended it during the ECO's detailed routing at about 15:35; the
same ``make signoff`` was started again at 15:52 in the same clone and build folder, where every
base stage was current, and ran the ECO again from its start, then the final variant, the views
and sign-off.

Stage times
-----------

From the flow's logs (``util/genElapsedTime.py`` of the flow, on the base variant's logs; the tree
step's two project sessions by their log dates):

==============================================  ==============
Stage                                           Elapsed
==============================================  ==============
Synthesis                                       4 min
Floorplan, macros, taps, grid                   3 min
Placement, resize, detailed placement, repair   39 min
Tree (``4_1_cts``)                              16 min
Tree step's setup repair and shift-mode hold    34 min
Global route and its hook                       88 min (hook 4,343 s)
Detailed route                                  88 min
Fill, merge and the final report                10 min
To the routed base layout                       4 h 59 min (08:49 to 13:48)
Second start: base GDS merged again             15:52 to 15:53
Sign-off's extraction for the ECO               15:53 to 16:07
Timing ECO (repairs, routing, antenna rounds)   16:07 to 18:02 (1 h 55 min)
ECO report and GDS                              to 18:10
Final variant: marker rounds                    18:10 to 20:06 (1 h 56 min)
Final report and GDS                            to 20:15
Views                                           20:15 to 20:25
Sign-off (``signoff run`` -j 8)                 from 20:25
==============================================  ==============

From an empty folder the run took 4 h 59 min to the base layout and 4 h 33 min from the ECO's
input to the start of sign-off, so about 9.5 hours of run time and over 10 with sign-off, against
the 5-hour aim of a rebuild (class 6). The largest costs after the base layout are the ECO (6,966
changed nets routed again, with two antenna rounds) and the marker stage, whose three rounds each
routed the whole layout again for one marker that none of them cleared.

Figures so far
--------------

The tree step reproduced cts-06's leaf balance exactly (same placement as route-08's)::

    [INFO FLW-0971] leaf balance: registers from 2.284 to 2.820 ns at the slow corner, median 2.391 ns, 21 leaves on chains, 185 delay buffers

At the end of the global-route hook::

    Took 692 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
        final | 72 | 1883 | 482 | 0 | 429 | +0.4% | -1.172 | -605.9 | -123.4 | 797 | u_ready_queue.order\[106\]$_DFF_P_/D
    Took 2853 seconds: repair_timing ... -setup -max_iterations 2000 -verbose
    [INFO RSZ-0032] Inserted 135 hold buffers.
    worst slack max -1.292
    tns max -313.1
    worst slack min -0.158
    clock slow: 9552 registers, insertion 2.175 to 3.418 ns, mean 2.469, skew 1.244

The setup repair ended worse than groute-06's (-0.785 ns), with memory chains of commit b6ccb4f
that groute-06 did not have, and the incremental route after the hold repair left -0.158 ns of hold,
which the ECO's hold repair takes up. The worst endpoint is the order-matrix path that launches
from the west column's bank 3 channel behind the detoured tree net that groute-07 found.

Detailed routing ended with 8,372,065 um of wire (route-08: 8,349,847 um) and no antenna
violation. Sign-off's extraction of the routed base layout reads -3.110 ns and -2,806.0 ns of TNS
at the slow corner, and hold -0.152 ns (route-08: -2.629, -2,330.6 and -0.128). Its worst path
is the kind that route-08 showed there: ``u_ready_queue.order[186]`` to ``order[106]`` through a
``sg13g2_nand4_1`` into 140 fF (2.50 ns slew, 2.00 ns) and a ``sg13g2_a221oi_1`` into 108 fF
(2.13 ns, 1.82 ns). The ECO's load repair found 1,738 slew and 36 load violations at its start,
and 767 and 33 in its second pass after the hold repair (110 hold buffers).

Timing ECO
----------

On sign-off's extraction (-3.110 ns), the ECO's first load repair found 1,738 slew, 23 fanout and
36 load violations and put in 1,129 buffers (1,199 cells resized); the setup repair resized 3,054
cells and stopped at its own -3.395 ns (it counts the split nets' estimated wires, as in route-08);
the hold repair put in 110 buffers, and the second load repair found 767 slew violations and put
in 75 buffers. 6,966 nets were routed again; the antenna rounds found 87, then 3, then 0 nets over
the ratio.

Final variant
-------------

The marker stage's first check found 11 markers on three nets (``clk``, ``net42208`` and
``g_bank[3].u_bank.i_read_word[12]``); rounds 2 to 4 each left one Metal2 spacing marker on
``g_bank[3].u_bank.i_read_word[12]`` at (1112.8, 810.3), and the stage ended with FLW-0991, one
marker left.

Sign-off
--------

``signoff run signoff/yeovil_tsu.toml -j 8`` from ``make signoff``, on the final variant, 20:25 to
21:29 (3,832 s to its last group)::

    SIGNOFF FAIL yeovil_tsu (not signed off): 24 passed; failed: equiv, rtl, crossings, record;
    open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

    PASS  lock, design, size, structure, bench, placement, antenna, coverage, grid, parasitics,
          corners, exceptions, constrained, clocks, sdc, macros, gatesim (24 of 24), routing,
          power, ir, drc (3 of 3), mutants, lvs (12 of 12, the kit's memories as black boxes), goals
    FAIL  rtl          3 of 6 items passed
            fail clocks: 1 of 9582 registers' clocks and edges differ from the RTL:
            u_ring.u_station.u_reset_sync.release_stage[1]; 3,370 registers' next states and 57
            macro inputs undecided, with differences elsewhere
    FAIL  record       18 of 20 items passed (setup_slack_ns -1.5413 against route-08's recorded
            -0.75718, excepted_endpoints 3,728 against 3,614)
    FAIL  crossings    9 of 12 items passed
    FAIL  equiv        5 of 6 items passed
            fail clocks: 1 of 9640 registers' clocks and edges differ from the synthesised netlist:
            u_ring.u_station.u_reset_sync.release_stage[1]
    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -1.5413 ns, u_ready_queue.u_parked.stage_valid to
            u_ready_queue.u_parked.read_link_q[5]; 639 of 21520 endpoints miss, by 160.1 ns in all
            (the same in mbist)
    OPEN  electrical   10 of 28 items passed
            slow corner: 30 pins over their slew limit, worst u_xbar.g_memory[2].u_memory.u_macro/
            A_BIST_ADDR[3] 2.154 ns (at most 0.5952); 10 pins over their load limit, worst
            wire59214/X 519.8 fF (at most 300)

Hold is met in every mode and corner (func slow +1.380 ns and fast +0.439 ns at the first group of
each report; shift fast +0.083 ns).

The equivalence, RTL and crossing failures are one fault of the flow: the tree step's far-sink chains
(``flow/hooks/clock_balance.tcl``) took every clock net's far registers, and hung the ring station's
reset synchronizer ``release_stage[1]``, a ring_clk register far from its leaf, on a chain from
clk's tree (``clknet_chain_far_4_5``, seen in ``4_1_cts.odb`` and every later stage; the other 88
ring-domain registers keep their tree). Sign-off's equivalence and RTL checks find its clock
changed and the crossing check two unlisted clk to ring_clk crossings from it. The record check
fails because the figures moved from the recorded ones; this run was not made with ``--record``. Commit 5a2a159 gives far-sink
chains only to registers whose clock net hangs from clk; no run has used it yet. route-10 and
route-11, which took route-09's tree, carry the same fault.

The own checks on the final variant (``make`` in the run's clone)::

    clock-trunk     clk routed at 0.4 um on Metal2 to Metal4 (minimum 0.2) to the first branch: passed
    clock-figures   utilization 52.55%; clk insertion 1.853 to 2.567 ns, skew 0.714 ns at the slow
                    corner, 0.881 to 1.224 ns and 0.344 ns at the fast; ring_clk 0.046 and 0.025 ns
    scan-chains     9,640 scan flops, chains of 1,205 to 1,205: passed
    scan-shift      1,333 cycles of clk through all eight chains: passed
    views-readback  failed: slow corner ring_in_* port slacks 0.023 to 0.033 ns from the flat
                    netlist's (tolerance 0.02); fast corner 13 items, the largest scan_in[6] hold,
                    -0.246 ns in the abstract against -0.318 flat

The register spread on the routed wires is 0.714 ns at the slow corner against route-08's 1.352 and
the 0.40 aim. Setup is worse than route-08's final variant (-0.757 ns, 622 endpoints), and the
slew and load misses are more (route-08: 13 and 9): the memory BIST address and write-enable
inputs, behind the memory-test path, and long-wire buffers of the ECO.
