route-08: ``make signoff`` from a clean checkout on a slower machine
====================================================================

route-08 is the full run that the first pass asks for: ``make signoff`` in a clean clone of commit
95ed6d1, with ``build/`` a link to an empty cache folder, started at 14:00:37. The commit adds two
things to route-07's flow (commit d7b8f1a): the port registers on far-sink clock chains move to a
chain from a tree buffer's input net (``flow/hooks/clock_port_sinks.tcl``, for eco-05's port skew
miss), and sign-off's DRC runs the kit's main rules only, as a release run does for a block of over
10,000 cells (eco-05 passed with the extra rules as well, in 6,984 s). The flow runs on 12 threads
(``NUM_CORES``), as route-07 did.

This machine is slower than the one that ran route-07: a Xeon at 2.0 GHz, on which every
single-threaded step takes 2.3 to 2.5 times as long. The first session's stop ended the run in the
timing ECO, after the base GDS. It went on in the next session in a clean clone of commit bcfdcbf
(the same flow, with records added) whose ``build/`` was linked to the run's build folder:
``scripts/stale_stages.py`` found none of the 15 saved stages stale, and ``make signoff`` started
at the ECO's input extraction. The views stopped once (below), were mended by commit 6408ac5, and
``make signoff`` in the clone brought up to that commit went on from the views to the end.

Stage times
-----------

Taken from the dates of the saved databases and the tools' ``Took`` lines::

    synthesis        14:00:37 to 14:03:58    3 min
    floorplan        to 14:06:42             3 min
    placement        to 14:35:55            29 min (the setup repair after legalization included)
    tree             to 14:47:00            11 min
    tree repairs     to 15:24:53            38 min (setup repair 1,887 s; route-07: 767 s)
    shift hold       to 15:26:38             2 min
    global route     pin access 249 s, routing 289 s
    hook after it    repair_design 4,771 s, then the timing repair

Synthesis to the end of the tree took 86 minutes against route-07's 38.

Tree
----

The new step moved the two port registers that eco-05 found late::

    [INFO FLW-0963] port clock sinks: u_intake.arrival_task\[10\]$_DFF_P_ from 4 far-sink buffers to 2 from the input of clkbuf_leaf_41_clk_regs, 740 um away, 0.148 ns from the mean arrival 3.102 ns by estimate
    [INFO FLW-0963] port clock sinks: u_intake.arrival_task\[9\]$_DFF_P_ from 5 far-sink buffers to 2 from the input of clkbuf_leaf_41_clk_regs, 697 um away, 0.148 ns from the mean arrival 3.102 ns by estimate
    [INFO FLW-0964] port clock sinks: 2 port registers hung on a tree buffer's input net, 4 buffers

Everything else reads as in route-07: -0.346 ns and -2.7 ns of TNS after placement, the tree's setup
repair ending at -0.591 ns (117 buffers removed, 724 cells resized, 184 inserted), 863 hold buffers,
-1.056 ns and -228.7 ns of TNS after the tree (route-07: -1.056 and -229.0), and hold +0.050 ns::

    clock slow: 9551 registers, insertion 2.922 to 4.650 ns, mean 3.123, skew 1.728
    clock fast: 9551 registers, insertion 1.390 to 2.389 ns, mean 1.477, skew 0.998
    memory clock lead, least: slow -0.814 ns, fast -0.327 ns

Port skew is sign-off's figure after routing, which this run has not reached; the estimate above is
the step's own.

Global route
------------

No overflow, 10.08 m of wire (10,075,665 um), as route-07. The load and slew repair of the hook
after it found 312 slew and 84 load violations on global-route parasitics and took 4,771 s for 381
buffers in 382 nets. A ``perf`` sample of 30 s, taken at 54,000 of its 90,551 nets, put 55% of the
time in the global router's tree walks and most of the rest in its maze search
(``FastRouteCore::getOverflow2Dmaze``, ``findNetsNearPosition``, ``mazeRouteMSMD``), so the repair
spent its time routing again, most likely the nets that it changed; the log does not say how often it
called the router.

The timing repair then ran 3,159 s (route-07's hook: the whole hook 4,611 s)::

    [INFO RSZ-0094] Found 2874 endpoints with setup violations.
        final | 83 | 1196 | 280 | 0 | 330 | +0.2% | -0.638 | -237.7 | -55.9 | 536 | u_ready_queue.order\[106\]$_DFF_P_/D
    Took 549 seconds: repair_timing ... -hold -verbose
    routed repair round 1:
    worst slack max -1.350
    tns max -238.0
    worst slack min 0.049
    ...
    worst slack max -1.349
    tns max -240.5
    worst slack min -0.020
    Took 8696 seconds: source flow/hooks/routed_checks.tcl
    clock slow: 9551 registers, insertion 3.014 to 4.635 ns, mean 3.227, skew 1.620
    memory clock lead, least: slow -0.818 ns, fast -0.300 ns

The antenna repair in the hook inserted 282, 27 and 4 diodes in three rounds and left no violation.
As in route-07, the hold repair and the legalization after the setup repair give back 0.7 ns of
worst slack (-0.638 to -1.350 ns); the path behind that drop was not read in this run either.

======================================  ==============  ==============
At global route                         route-07        route-08
======================================  ==============  ==============
Setup repair end, WNS (ns)              -0.797          -0.638
After hold repair and legalization      -1.562          -1.350
TNS after the hook (ns)                 -176.9          -240.5
Hold after the hook (ns)                +0.006          -0.020
Hook time (s)                           4,611           8,696
======================================  ==============  ==============

groute-03 probes the same load and slew repair on placement estimates.

Detailed routing
----------------

Detailed routing on 12 threads started at 18:11 and reached zero markers in 47.5 minutes::

    [INFO DRT-0199]   Number of violations = 39944.     (pass 0, 16 min 40 s)
    [INFO DRT-0199]   Number of violations = 14415.
    [INFO DRT-0199]   Number of violations = 12806.
    [INFO DRT-0199]   Number of violations = 557.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 8349847 um.
    Total number of vias = 673589.

The antenna hook after it found 37 nets over the ratio, inserted 72 diodes and routed them to zero
markers again; its second round found one net and inserted one diode.

The hook took 1,700 s, and detailed routing with it 1 h 22 min. The final stage (fill, the final
report and the GDS) followed, and route-08's base layout had its GDS at 19:36, with a design area of
3,630,920 um2 at 52% (macros included; about 1.474 mm2 of cells).

Timing ECO
----------

Sign-off's extraction of the routed base database took 902 s (20:15 to 20:30). On it, the base
layout reads -2.629 ns and -2,330.6 ns of TNS at the slow corner, and hold -0.128 ns. The ECO
(``flow/eco.tcl``) then ran as in eco-05::

    [INFO RSZ-0034] Found 931 slew violations.
    [INFO RSZ-0038] Inserted 641 buffers in 928 nets.
    [INFO RSZ-0094] Found 3094 endpoints with setup violations.
        final | 0 | 3135 | 0 | 0 | 649 | +0.7% | -2.728 | -1266.8 | -891.4 | 2641 | u_ready_queue.order\[106\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 139 hold buffers.
    [INFO FLW-0981] timing ECO: 88135 cells locked in legalization
    [INFO FLW-0980] timing ECO: 5487 nets changed

The repairs took 15 minutes. The setup repair's own worst slack did not move (-2.723 at its start):
it counts the wires of every net that the load repair split twice, as eco-05 found, and sign-off
reads -0.782 ns on the result. Its worst path on the base extraction runs through two weak gates
into long nets, a sg13g2_nand4_1 into 136 fF (2.42 ns slew, 1.98 ns of delay) and a
sg13g2_a221oi_1 into 106 fF (2.10 ns, 1.72 ns), which the load repair's 1 ns limit buffers.

Detailed routing of the changed nets ran 1 h 11 min and ended at 3 markers; the antenna hook found
68 nets over the ratio, put in 138 diodes and routed again to 5 markers, then 9 diodes more, and
left no antenna violation and 7 shorts on Metal2::

    [INFO DRT-0199]   Number of violations = 47846.     (pass 0)
    [INFO DRT-0199]   Number of violations = 10402.
    ...
    [INFO DRT-0199]   Number of violations = 3.         (last pass)
    [INFO FLW-0963] round 1: 185 pins on failing nets, 10676 fill cells taken out near them
    [INFO GRT-0015] Inserted 138 diodes.
    [INFO FLW-0963] round 2: 15 pins on failing nets, 866 fill cells taken out near them
    [INFO GRT-0015] Inserted 9 diodes.
    Viol/Layer      Metal2
    Short                7

The ECO's database was written at 22:59, its GDS at 23:05.

Views
-----

The hand-off views stopped at their first abstract session::

    [ERROR STA-0107] fast is not the name of a scene.

Each corner's Liberty view is written in a session of that corner alone, and
``flow/parasitics.tcl``, which the flow loads in every session, sets values for both corners. Commit
6408ac5 gives the abstract sessions the platform's layer values instead; the abstract times the
final stage's SPEF, so the views' timing does not change. The views were then written in 38 s a
corner, and sign-off started at 23:22.

Sign-off
--------

``signoff run signoff/yeovil_tsu.toml -j 8`` on the ECO's layout (variant ``eco``) ran 45 minutes,
the longest group the RTL comparison (2,715 s)::

    OPEN  electrical   16 of 28 items passed, 420 s
    OPEN  slack        61 of 63 items passed, 426 s
    FAIL  clocks       21 of 22 items passed, 958 s
            fail pending/*: nothing fails under the pending row yeovil_tsu:clocks: remove the row
    FAIL  routing      4 of 6 items passed, 1725 s
            fail shorts: 1 shorts: _038388_ to _038496_ on Metal2 at 2132.160 1293.600 um
    PASS  drc          3 of 3 items passed, 1968 s
    FAIL  lvs          11 of 12 items passed, 2022 s
            fail shorts: 1 shorts: _038388_ [_118997_/Y (2129.76, 1328.67)] with _038496_ [_119105_/Y (2135.04, 1290.87)]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for yeovil_tsu: run once with --record, and commit it
    SIGNOFF FAIL yeovil_tsu (not signed off): 24 passed; failed: routing, lvs, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every other group passed: lock, design, size, structure, bench, placement, equivalence, crossings,
coverage, antenna, parasitics, corners, grid, constraints, exceptions, SDC, gate-level simulation
(24 of 24, memory BIST included), macros, power, IR, DRC with the kit's main rules (the front,
back and well decks took 866, 848 and 535 s), mutants and the RTL comparison. The misses::

    fail setup/func/slow_1p08V_125C: -0.78224 ns (at least 0), u_ready_queue.order[23]$_DFF_P_/Q to u_ready_queue.g_entry[1].final_q$_DFF_P_/D; 625 of 21520 endpoints miss, by 116.5 ns in all
    fail slew/func/slow_1p08V_125C: 13 pins over; worst u_xbar.g_memory[3].u_memory.u_macro/A_DIN[39] 0.7641 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst wire58691/X 369.5 fF (at most 300)

The memory-test mode has the same setup miss; slew and load miss alike in all three modes. Hold is
met in every mode at every corner, the least +0.005 ns at the fast corner at a memory's BIST address
(eco-05's shift-mode miss at the scan input is gone). Port skew is met: 0.213 ns at the slow corner
at u_intake.arrival_task[9] (eco-05: 0.795 ns), the port register that the tree step moved, so the
clocks row of signoff/pending stood under nothing and failed that group. The record check is new in
this version of sign-off: it wants the run's main figures in ``runs/signoff.csv``, written by a run
with ``--record``.

The worst path launches at u_ready_queue.order[23] with its clock at 3.181 ns and ends at a
register behind a clock gate whose clock arrives at 2.559 ns, 0.62 ns earlier::

         3   96.1086    0.5019    0.6955    3.8762 v u_ready_queue.order[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         ...
         1   35.4896    0.5368    0.5539    9.9546 ^ _170494_/Y (sg13g2_nor4_2)
         ...
         1    3.3268    0.1135    0.0686   11.4300 ^ _171195_/Y (sg13g2_o21ai_1)
                                           -0.7822   slack (VIOLATED)

Figures (``report.json``): 119,210 cells in the synthesized netlist, 1.5086 mm2 of cells, 8.359 m of
wire, 135.29 mW, setup -0.782 ns and hold +0.005 ns.

==================================  ==============  ==============
Sign-off                            eco-05          route-08
==================================  ==============  ==============
Setup WNS, slow, func (ns)          -0.829          -0.782
Setup TNS, slow, func (ns)          -150.9          -116.5
Failing setup endpoints             724             625
Hold WNS, func (ns)                 met             met
Hold WNS, shift (ns)                -0.043 slow     met
Slew violations, slow               37              13
Load violations, slow               15              9
Port skew, slow (ns)                0.795           0.213
Router shorts                       0               2 (1 pair)
==================================  ==============  ==============

Own checks
----------

On the ECO's results, with ``build/signoff/yeovil_tsu`` as sign-off's output::

    scan chains: 9640 scan flops, chains of 1205 to 1205, ring segment chain 0, positions 0 to 88: passed
    scan shift: 1333 cycles through all eight chains, 0 mismatches, 0 unknown: passed
    clock trunk: clk routed at 0.4 um on Metal2 to Metal4 (minimum 0.2) to the first branch: passed
    clock figures, slow: utilization 52.61% (1.5086 mm2 of cells, 2.1573 of macros, 6.9678 of core),
                         clk 9551 registers, insertion 2.615 to 3.967 ns, skew 1.352; ring_clk skew 0.253
    clock figures, fast: clk insertion 1.239 to 1.896 ns, skew 0.657; ring_clk skew 0.114

Supply, from sign-off's power and IR runs (135.3 mW, 0.72% drop on VDD and 0.78% on VSS)::

    current density: 0 items over the limit; net VDD: worst Metal1 wire at 79% of its limit; net VSS: 77%
    grid load map: 140.9 mA a rail at 1.25 times; largest tap north 0.85, 29.0 mA, needing 3.9 um
                   of TopMetal1 and 41 TopVia1 cuts (taps are 8 um); balanced taps at 0.17 0.56 0.87
                   against the placed 0.20 0.55 0.85; 0 taps short of their width

Recorded run
------------

With signoff/pending brought to these figures (the clocks row taken out, rows for the short in
routing and LVS, and the slack, electrical and memory-lead rows renewed; commit 819b57f), a second
full run on the same layout, ``signoff run signoff/yeovil_tsu.toml -j 8 -D variant=eco --record``,
ran 47 minutes beside other work::

    OPEN  electrical   16 of 28 items passed, 692 s
    OPEN  slack        61 of 63 items passed, 836 s
    PASS  clocks       21 of 21 items passed, 1024 s
    OPEN  routing      4 of 6 items passed, 1435 s
    OPEN  lvs          11 of 12 items passed, 1918 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN yeovil_tsu (not signed off): 25 passed; open: routing, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the first run's. ``runs/signoff.csv`` is the file that it wrote, committed as it
is.

Router markers
--------------

The short that sign-off found is one of the 7 that the ECO's routing left; the router's checker
(``drt::check_drc``) on the saved database finds 2 markers, both between _038388_ and _038496_, in
297 s. ``flow/route_markers.tcl`` (commit 819b57f) runs that checker on the ECO's database, takes out
the wires of every net that a marker names, routes them again from a new incremental global route,
and repeats while markers are left, up to three rounds; its result is the flow variant ``final``,
which the views and sign-off read from that commit on. Its first run, by hand on route-08's ECO
database on 4 threads beside the sign-off runs, took 76 minutes::

    [INFO FLW-0990] route markers: check 1, 2 markers naming 2 nets: _038388_ _038496_
    [INFO DRT-0199]   Number of violations = 69.       (pass 0, after 10 minutes of global route)
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 66.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 2.        (18 minutes)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.        (19 minutes; 58 minutes of detailed routing in all)
    [INFO FLW-0990] route markers: check 2, 0 markers naming 0 nets:
    [INFO ANT-0002] Found 0 net violations.

The rest of the stage's recipe (its SDC, the final report and the GDS) was then run by hand with
the same commands.

Sign-off groups on that result (variant ``final``), each in a folder of its own, beside the
recorded run::

    FAIL  parasitics   0 of 3 items passed, 493 s
            fail slow_1p08V_125C: 1 of 91318 loaded nets have no or partial parasitics (unrouted or open?): clk
    OPEN  slack        58 of 63 items passed, 495 s
            fail setup/func/slow_1p08V_125C: -0.7085 ns (at least 0), u_ready_queue.order[494]$_DFF_P_/Q to u_ready_queue.order[106]$_DFF_P_/D; 617 of 21520 endpoints miss, by 111.8 ns in all
            fail hold/func/fast_1p32V_m40C: -0.021816 ns (at least 0), g_bank[3].u_bank.cfg_access_index[6]$_SDFFE_PN0P_/Q to g_bank[3].u_bank.u_dependency.u_macro/B_ADDR[6]; 4 of 21512 endpoints miss, by 0.06922 ns in all

    OPEN  lvs          11 of 12 items passed, 1872 s
            fail opens: 1 opens: clk is in 3 pieces, the smallest with delaybuf_88_clk/A (1746.48, 334.53)

LVS finds the short gone and net clk open. The routing and DRC groups of that folder had not ended
when this record was written. The stage's incremental route left net clk, the trunk with its
non-default rule, open in three pieces, so these timing figures do not stand. The timing ECO routes every net with a
non-default rule anew from its guides for that reason (route-05's trial, recorded in
``flow/eco.tcl``), and the stage did not; commit fde9f53 makes it do so. That version has not been
run.

The marker stage of commit fde9f53, which also takes out and routes again the wires of every net
with a non-default rule (the clk trunk and the memory clock delay nets), then ran inside
``make signoff`` in a clean clone of commit 241fa3c over route-08's build folder, on 6 threads.
Its check found the same 2 markers, its detailed routing reached zero markers in 22 minutes, and
its second check found none; the stage, the final report and the GDS took 1 h 40 min, the views
2 minutes::

    [INFO FLW-0990] route markers: check 1, 2 markers naming 2 nets: _038388_ _038496_
    [INFO DRT-0199]   Number of violations = 187.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0990] route markers: check 2, 0 markers naming 0 nets:

Sign-off of that final variant, ``signoff run signoff/yeovil_tsu.toml -j 6`` from the same
``make signoff``, 66 minutes beside other runs::

    PASS  parasitics   3 of 3 items passed, 1079 s
    OPEN  electrical   16 of 28 items passed, 1081 s
    OPEN  slack        61 of 63 items passed, 1094 s
            fail setup/func/slow_1p08V_125C: -0.75718 ns (at least 0), u_ready_queue.order[23]$_DFF_P_/Q to u_ready_queue.g_entry[1].final_q$_DFF_P_/D; 622 of 21520 endpoints miss, by 116.1 ns in all
    FAIL  routing      6 of 7 items passed, 1605 s
            fail pending/*: nothing fails under the pending row yeovil_tsu:routing: remove the row
    FAIL  lvs          12 of 13 items passed, 2796 s
            fail pending/*: nothing fails under the pending row yeovil_tsu:lvs: remove the row
    PASS  drc          3 of 3 items passed, 2862 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL yeovil_tsu (not signed off): 26 passed; failed: routing, lvs; open: slack, electrical

The short is gone, net clk is whole in LVS and in the extraction, and hold is met in every mode at
every corner. Routing and LVS fail only on their stale pending rows, which are removed, so that the
same layout stands SIGNOFF OPEN on slack and electrical. The slew and load misses are those of the
ECO variant. No run with ``--record`` was made on the final variant, so ``runs/signoff.csv`` still
holds the ECO variant's figures, which this run's record check compared within its tolerances.

==========================  ================  ================
Sign-off, route-08          ECO variant       final variant
==========================  ================  ================
Setup, slow corner (ns)     -0.782            -0.757
Failing endpoints           625               622
Hold                        met               met
Routing markers, shorts     2                 0
LVS                         one short         clean
clk parasitics              complete          complete
==========================  ================  ================

With the routing and LVS rows removed (commit 79780b3), a second full sign-off of the final
variant, ``signoff run signoff/yeovil_tsu.toml -j 6 --record`` in a clean clone of commit 994f992
over route-08's build folder, ran 66 minutes beside other runs::

    PASS  routing      6 of 6 items passed, 1986 s
    PASS  lvs          12 of 12 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 2822 s
    SIGNOFF OPEN yeovil_tsu (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that it wrote, committed as it is.
