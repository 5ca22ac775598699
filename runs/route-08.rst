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
single-threaded step takes 2.3 to 2.5 times as long. The run had not finished when this record was
written; the sections below give what it reached, and the last one where it stood.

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

Where the run stood
-------------------

At this record, ``make signoff`` had gone on to the ``eco`` target: sign-off's extraction of the
routed base database, then the timing ECO, the views and the full sign-off. None of those has a
figure here, so route-08 gives no sign-off figure, and signoff/pending keeps eco-05's. Its build
folder holds every stage up to the base GDS; a clean clone of this commit over that folder goes on
from the ECO (``scripts/restore_mtime.py`` and ``scripts/stale_stages.py``; a dry run of ``make
cts`` in a clean clone over a copy of the folder, taken after the tree, found nothing to redo).
