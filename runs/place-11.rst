place-11: the estimate before the setup repair at placement
=============================================================

After placement, route-06 read -0.129 ns at the end of the setup repair and -0.520 ns once
legalized, and the gap was put down to legalization. Legalization moved little (349,706 um in
all, at most 234 um). The cause is the order of the detailed placement step: the flow's
``detail_place.tcl`` sources the platform's parasitics and estimates every net with them, and only
then runs ``flow/hooks/placed_repair.tcl``. The hook set the project's parasitics
(``flow/parasitics.tcl``) but estimated no net again, so the repair worked on the platform's
figures (2 ohms a via cut, capacitance not scaled), and the estimate after legalization was the
first with the project's values.

The hook now estimates every net right after it sets the parasitics. The run took route-06's
resized placement (``3_4_place_resized.odb``, commit 3869a86) through the detailed placement step
again in a folder of its own, on 2 threads::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<folder> NUM_CORES=2 do-3_5_place_dp

Results
-------

=====================================  ==================  ==================
Detailed placement step                route-06            place-11
=====================================  ==================  ==================
Repair start, WNS (ns)                 -1.871              -2.572
Failing endpoints at the start         2,242               2,766
Repair end, WNS (ns)                   -0.129              -0.207
Setup repair time (s)                  317                 470
After legalization, WNS (ns)           -0.520              -0.346
After legalization, TNS (ns)           -89.4               -2.7
=====================================  ==================  ==================

::

    [INFO RSZ-0094] Found 2766 endpoints with setup violations.
        final | 18 | 705 | 144 | 0 | 91 | +0.1% | -0.207 | -125.5 | -0.5 | 6 | u_ready_queue.order\[106\]$_DFF_P_/D
    worst slack max -0.346
    tns max -2.7

The repair now sees 0.7 ns more at its start and ends with almost every endpoint met. Legalization
still gives back 0.14 ns at the worst endpoint, which was not traced. The later stages were not
run from this placement: route-06's tree, routing and ECO (eco-03) come from the placement without
the fix.
