route-09: make signoff from a clean checkout of commit 8810c22, the run for release 1.0
=======================================================================================

route-09 is one ``make signoff`` from a clean clone of commit 8810c22 into an empty build folder
(``build/`` linked to a new folder under ``/var/cache``), started at 08:49 on this 15-core machine,
on the flow's 12 threads, beside single- and three-thread probe sessions (groute-07). It is the run
that release 1.0 is to be made from. It is the first full run of the reworked clock tree of commits
28d5130 and b6ccb4f, of the global-route hook of commit 78d7683 and of the ECO load repair of
commit 881e012. This record is written while the run goes on; it ends with what had not run yet.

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
Sign-off's extraction for the ECO and the ECO   from 13:48, still running at 15:30
==============================================  ==============

The 5-hour aim of a rebuild (issue's class 6) is used up by the base layout alone, so the whole run
does not meet it.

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

Not run yet
-----------

At this record's commit the ECO's routing, the marker stage of the final variant, the views and
sign-off itself had not run, so route-09 has no verdict, no sign-off figures and no release.
The figures of the README's target table still come from route-08's final variant.
