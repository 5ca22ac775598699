route-07: the flow from synthesis with the placement estimate and the enables repaired
======================================================================================

route-07 runs the flow of commit d7b8f1a from synthesis in a build folder of its own
(``make cts FLOW_WORK=build/flow_r07``, then ``make route`` with the same folder), with the two
fixes that route-06 brought out: the placement repair hook estimates every net again after it sets
the project's parasitics (commit c41f128, place-11), and the tree step unsets its setup exception on
the clock-gate enables after its setup repair, so that the later repairs see them (commit bfbae04).
Synthesis, floorplan and placement are route-06's, with the same thread count.

Placement and tree
------------------

Placement reads place-11's figures exactly, -0.346 ns and -2.7 ns of TNS after legalization. Synthesis,
floorplan, placement and the tree step took 38 minutes in all::

    [INFO RSZ-0094] Found 2037 endpoints with setup violations.
        final | 117 | 723 | 182 | 0 | 168 | +0.2% | -0.591 | -299.4 | -156.8 | 960 | g_bank\[3\].u_bank.c_read_word\[27\]$_DFF_P_/D
    Took 767 seconds: repair_timing ... -repair_tns 20 ... -setup
    [INFO RSZ-0032] Inserted 868 hold buffers.
    worst slack max -1.056
    tns max -229.0
    clock slow: 9551 registers, insertion 2.922 to 4.650 ns, mean 3.123, skew 1.728
    memory clock lead, least: slow -0.814 ns, fast -0.327 ns

With the enables in, the tree ends at -1.056 ns and -229.0 ns of TNS (route-06, with them left
out: -0.996 and -156.8). The latest registers, up to 4.650 ns, are again the 42 that exchange
data with bank 3's dependency memory.

Global route
------------

The global route had no overflow and 10.08 m of wire. The hook after it::

    [INFO RSZ-0038] Inserted 381 buffers in 386 nets.
           0* | ... | -1.487 | -662.2 | -1197.0 | 2937 | g_bank\[3\].u_bank.u_ready.hold_priority\[5\]$_SDFFE_PN0P_/D
        final | 75 | 1401 | 248 | 0 | 295 | +0.2% | -0.797 | -367.1 | -160.0 | 839 | u_ready_queue.order\[106\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 333 hold buffers.
    routed repair round 1:
    worst slack max -1.562
    tns max -176.9
    worst slack min 0.006
    Took 4611 seconds: source flow/hooks/routed_checks.tcl

======================================  ==============  ==============
At global route                         route-06        route-07
======================================  ==============  ==============
Setup repair start, WNS (ns)            -1.925          -1.487
Setup repair end, WNS (ns)              -0.782          -0.797
After hold repair and legalization      -0.892          -1.562
TNS after the hook (ns)                 -528.8          -176.9
Clock-gate enables in the repairs       no              yes
======================================  ==============  ==============

The total fell to a third with the enables repaired, and the worst slack after the hold repair and
legalization fell by 0.77 ns; the path behind that drop was not read in this run. Detailed
routing had started when this record was written, so route-07 has no routed figure.
