groute-06: cts-06's tree through the global-route step with the hook of commit 78d7683
=======================================================================================

groute-06 runs the flow's global-route step (pin access, global routing and
``flow/hooks/routed_checks.tcl`` with the load repair of commit 78d7683, which allows overflow
while it runs) on cts-06's tree database, on 6 threads beside other runs. It is the first full
global-route step of the reworked tree, and the first of the changed hook.

The step took 5,143 s, the hook 3,952 s of it (route-08: 8,696 s for the hook on 12 threads)::

    Took 748 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
    [INFO RSZ-0094] Found 3048 endpoints with setup violations.
        final |      25 |    1329 |      335 |      0 |   315 |    +0.3% |   -0.785 |     -340.0 |     -118.0 |    449 | u_xbar.buffer_task\[118\]$_DFFE_PP_/D
    Took 2334 seconds: repair_timing ... -setup -max_iterations 2000 -verbose
    [INFO RSZ-0032] Inserted 93 hold buffers.
    Took 596 seconds: repair_timing ... -hold -verbose
    worst slack max -0.882
    tns max -133.1
    worst slack min 0.047
    clock slow: 9552 registers, insertion 2.189 to 3.649 ns, mean 2.446, skew 1.460

The load repair's overflow loop did not run, and the antenna repair left no violation after five
rounds. The setup repair started from -2.207 ns, worse than route-08's -1.685 ns, since the east
channel leaves of groute-05 come up to 1.2 ns late, and it ended at -0.785 ns. The hold repair and
the legalization and incremental route after it gave back 0.1 ns, where route-08 gave back 0.7 ns.
The worst endpoint at the end is a scan-replaced register of the synthesized logic
(``_217357_/D``), not yet read path by path.

=========================================  ================  ================
At global route, slow corner               route-08          groute-06
=========================================  ================  ================
Hook time (s)                              8,696 (12 thr.)   3,952 (6 thr.)
Load repair (s)                            4,771             748
Setup repair end, WNS (ns)                 -0.638            -0.785
After hold repair and legalization (ns)    -1.350            -0.882
TNS after the hook (ns)                    -240.5            -133.1
Hold after the hook (ns)                   -0.020            +0.047
Hold buffers in the hook                   not read          93
Register arrival spread (ns)               1.620             1.460
Mean insertion (ns)                        3.227             2.446
=========================================  ================  ================

Not checked
-----------

The worst 20 paths at the end of the hook were not read, nor where the remaining 0.1 ns went. The
database runs cts-06's memory chains, not those of commit b6ccb4f (cts-07). It has not been routed,
so neither the routed spread nor sign-off's timing of this tree is known. The run stands in its own
folder, outside the top-level make.
