route-05: memories in two columns
=================================

The unchanged RTL and constraints of route-03, synthesized afresh, on the column floorplan of the
specification (Floorplan): the sixteen memories stand in two columns along the west and east
edges, I and D on the west side and S and C on the east side, one band per bank, and all logic
lies in one region of 1,770 um between them. The core is 3,339.36 by 2,086.56 um, the outline
that 52% utilization of route-03's measured area gives. Every stage ran from a clean build folder
with ``make place``, ``make cts`` and ``make route`` at commit 7bc1c59 (commit f17072a up to the
tree, whose files 7bc1c59 leaves unchanged).

Placement
---------

Global placement reads 26.8% utilization of the free area, and after scan stitching, timing-driven
placement and the repair after legalization, ideal clocks at the slow corner::

    [INFO FLW-0905] memory channels 94.78 um tall, bands every 526.89 um
    Design area 3426933 um^2 49% utilization.
    worst slack max -0.083
    tns max -0.5

``make check-floorplan`` passes all 15 checks on the placed database (utilization 49.2%, cells
1.271 mm2, no cell in a macro keep-out).

Global route of the placement
-----------------------------

A probe in a build folder of its own routed the placed database with the flow's layer adjustments,
``pin_access`` and ``global_route -congestion_iterations 30``, and timed it with ideal clocks on
global-route parasitics, as the probes of place-07 to place-10 did. The script was not kept::

    [INFO GRT-0018] Total wirelength: 9519588 um
    worst slack max -1.456
    tns max -748.0

==========================================  ===========  ===========
Slow corner, ideal clocks                   route-02     route-05
                                            rows         columns
==========================================  ===========  ===========
WNS, placement parasitics (ns)              -0.114       -0.083
TNS, placement parasitics (ns)              -1.5         -0.5
WNS, global-route parasitics (ns)           -7.277       -1.456
TNS, global-route parasitics (ns)           -6,026.1     -748.0
Global-route wire length (m)                10.28        9.52
Overflow                                    0            0
==========================================  ===========  ===========

The detour count of place-10 was not computed in the same way here, so it is left out. Metal2 to
Metal5 are used 30%, 35%, 15% and 22%. The worst path starts at a crossbar capture register
(``u_xbar.capture[254]``) whose ``sg13g2_sdfrbpq_1`` drives 0.32 pF at a 2.0 ns slew and then runs
through 38 cells of the error decode, all of them on short nets. That first net is the kind of
load that the repair at global route mends, and the rest of the path is logic depth, not wire.
The flow's hook after global routing was given a setup repair for this reason (commit 7bc1c59),
with ``-max_iterations 2000``, which was meant as a cap on its run time but does not bound the
iteration count that the repair prints.

Clock tree
----------

The tree step, its timing repair and the shift-mode hold repair ran as in route-03. On placement
parasitics after the repairs::

    [INFO FLW-0950] clock gates: 320, 99 delay buffers, gated registers from -0.058 to 0.175 ns about the mean arrival 2.974 ns at the slow corner
    [INFO RSZ-0094] Found 1812 endpoints with setup violations.
    worst slack max -0.319
    tns max -5.1
    worst slack min 0.050
    clock slow: 9551 registers, insertion 2.835 to 3.586 ns, mean 2.988, skew 0.751
    clock fast: 9551 registers, insertion 1.370 to 1.998 ns, mean 1.478, skew 0.628
    memory clock lead, least: slow -0.730 ns, fast -0.339 ns

======================================  ==============  ==============
After the tree, placement parasitics    route-03        route-05
======================================  ==============  ==============
Setup WNS, slow (ns)                    -0.759          -0.319
Setup TNS, slow (ns)                    -4.7            -5.1
Hold WNS, functional and shift (ns)     +0.050          +0.050
Register arrival, slow (ns)             3.132 to 3.549  2.835 to 3.586
Register arrival, fast (ns)             1.525 to 1.839  1.370 to 1.998
Least memory clock lead, fast (ns)      -0.098          -0.339
======================================  ==============  ==============

The mean insertion is 0.5 ns shorter than in route-03, because the root stands at the middle of the
logic region rather than under a bank row. The spread is wider: the registers that capture the
memory outputs stand in the channels between the columns' macros, up to 800 um from the logic
region, and the memory clocks follow their registers' setup slack rather than the 0.35 ns lead of
design review B2.

Global routing
--------------

The first global route, with the adjustments of route-03 (0.5, 0.4, 0.15 and 0.15 on Metal2 to
Metal5), ended with one track of overflow after 30 extra iterations::

    Metal5         1384804        358417           25.88%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    comment: capacity:21 usage:22 overflow:1
    bbox = (3297.6000, 1339.2000) - (3304.8000, 1346.4000) on Layer -

The congestion reports of the iterations before it put every overflow in the channels of banks 1
and 2, at their mouths to the logic region (x 842 and 2,664 um) and at the east end of bank 1's
channel. The completion and dispatch pins stand on Metal3 within 200 um of the middle height,
beside those channels, and the nets at the overflow are dispatch data, configuration write data
and crossbar capture nets, so the I/O wires run along the channels on Metal3 beside the memory
pins' wires. The Metal3 adjustment was lowered to 0.3 (commit 9359ae1), and global routing ran
again from the same tree database.

The second global route ended with no overflow, 10.08 m of wire, and Metal2 to Metal5 used 31%,
35%, 16% and 22%. The hook after it then repaired slew and load, setup and hold, on global-route
parasitics with the tree propagated. The setup repair stopped on its own after 1,800
iterations::

    [INFO RSZ-0034] Found 172 slew violations.
    [INFO RSZ-0036] Found 77 capacitance violations.
    [INFO RSZ-0094] Found 2377 endpoints with setup violations.
           0* | ... |   -1.484 |     -245.3 |     -512.3 |   2377 | g_bank\[2\].u_bank.u_ready.wait_count\[2\]$_SDFF_PP0_/D
        final | ... |   -0.306 |     -120.3 |       -3.8 |    102 | u_xbar.capture\[216\]$_DFF_P_/D
    [INFO RSZ-0046] Found 233 endpoints with hold violations.
           0 | ... |  -0.367 |  -4.601 | g_bank[2].u_bank.u_dependency.u_macro/B_ADDR[0]
         230 | ... |   0.024 |   0.000 | u_xbar.capture[51]$_DFF_P_/SCD
    [INFO ANT-0002] Found 0 net violations.
    worst slack max -1.143
    tns max -59.2
    worst slack min -0.051
    clock slow: 9551 registers, insertion 2.748 to 3.676 ns, mean 3.019, skew 0.928
    clock fast: 9551 registers, insertion 1.360 to 2.026 ns, mean 1.449, skew 0.665
    memory clock lead, least: slow -0.779 ns, fast -0.365 ns

The setup repair took the worst slack from -1.484 to -0.306 ns in 745 s (187 buffers, 482 cells
resized). The legalization and incremental global route after the repairs, and the 349 diodes of
the antenna repair, gave back part of it: the last timing of the hook reads -1.143 ns at
``g_bank[1].u_bank.u_ready.wait_count[2]``. The hook took 71 minutes, 38 of them in
``repair_design``, which ran with the incremental global route open and legalized after each
group of buffers.

==========================================  ===========  ===========
Global route, after the hook's repairs      route-03     route-05
==========================================  ===========  ===========
Setup WNS, slow (ns)                        -6.846       -1.143
Setup TNS, slow (ns)                        -6,545.6     -59.2
Hold WNS (ns)                               -0.933       -0.051
Register arrival spread, slow (ns)          2.356        0.928
Least memory clock lead, fast (ns)          -1.106       -0.365
Global-route wire length (m)                11.45        10.08
==========================================  ===========  ===========

Detailed routing
----------------

Detailed routing ran on 12 threads and reached zero markers in its sixth pass, after 29 minutes,
against route-03's tenth pass after 96 minutes:

=====  ==========  ==========
Pass   route-03    route-05
=====  ==========  ==========
0      56,278      40,707
1      25,102      14,748
2      23,934      13,164
3      1,255       565
4      180         39
5      104         0
=====  ==========  ==========

The antenna hook then took three rounds, and the stage ended after 54 minutes in all with 8.36 m of
wire and 668,432 vias::

    [INFO ANT-0002] Found 50 net violations.
    [INFO FLW-0963] round 1: 202 pins on failing nets, 15386 fill cells taken out near them
    [INFO GRT-0015] Inserted 79 diodes.
    [INFO ANT-0002] Found 3 net violations.
    [INFO FLW-0963] round 2: 8 pins on failing nets, 767 fill cells taken out near them
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO FLW-0963] round 3: 2 pins on failing nets, 149 fill cells taken out near them
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO ANT-0002] Found 0 net violations.

The worst path at global route, read again from the saved database, starts at
``g_bank[1].u_bank.c_read_word[16]``, whose ``sg13g2_sdfrbpq_1`` drives 0.396 pF at a 2.47 ns
slew, above the 300 fF limit, after the hook's repairs; the rest of the path is 30 cells of the
bank's ready logic on short nets. Nets that the legalization, the incremental global route or a
diode changed after the repairs are not repaired again before detailed routing.

Own checks on the final database
--------------------------------

=========================  =====================================================  ==========
Check                      Result                                                 Verdict
=========================  =====================================================  ==========
``make scan-chains``       9,640 scan flops, eight chains of 1,205, ring segment  pass
                           at positions 0 to 88 of chain 0
``make scan-shift``        1,333 shift cycles at 50 ns through all eight chains   pass
``make clock-trunk``       the clk trunk at 0.4 um on Metal2 to Metal5            pass
``make clock-figures``     utilization 51.65% (cells 1.4413 mm2, macros 2.1573    pass
                           mm2, core 6.9678 mm2)
``make clock-figures``     clk insertion 2.501 to 3.243 ns, mean 2.829, at slow;  reported
                           1.181 to 1.636, mean 1.307, at fast; ring_clk 1.062
                           to 1.126 ns at slow
=========================  =====================================================  ==========

Sign-off
--------

Each group ran in a folder of its own beside the others: ``signoff run signoff/yeovil_tsu.toml
--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/layout``, ``--only size,equiv,rtl,structure,crossings --out
build/signoff/logic``, ``--only gatesim --out build/signoff/gatesim``, ``--only power,ir --out
build/signoff/power`` and ``--only lvs --out build/signoff/lvs``. Placement, antenna, grid,
routing, macros, parasitics, corners, exceptions, constrained, sdc, size, structure, equiv,
crossings, rtl, gatesim (24 of 24, ``+test=mbist`` among them) and power pass. The misses::

    fail setup/func/slow_1p08V_125C: -2.9889 ns (at least 0), u_ready_queue.u_parked.pop_task[0]$_DFFE_PP_/Q to u_ready_queue.u_parked.g_head[229].u_head_gate.u_gate/GATE; 3138 of 21520 endpoints miss, by 2634 ns in all
    fail hold/func/slow_1p08V_125C: -0.061645 ns (at least 0), g_bank[1].u_bank.c_write_data[5]$_SDFF_PN0_/Q to g_bank[1].u_bank.u_dependency.u_macro/A_DIN[5]; 7 of 21512 endpoints miss, by 0.1902 ns in all
    fail hold/func/fast_1p32V_m40C: -0.002945 ns (at least 0), u_ready_queue.g_entry[14].final_q$_DFF_P_/Q to u_ready_queue.entry_valid[10]$_SDFF_PP0_/SCD; 1 of 21512 endpoints miss, by 0.002945 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.011101 ns (at least 0), scan_in[0] to u_ring.u_station.ring_out_data[1]$_DFF_PN0_/SCD; 2 of 31157 endpoints miss, by 0.01405 ns in all
    fail slew/func/slow_1p08V_125C: 257 pins over; worst u_ready_queue.u_parked.g_head[229].u_head_gate.u_gate/GATE 4.758 ns (at most 2.507), _213550_/A 4.751 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 64 pins over; worst place41327/X 817.8 fF (at most 600), g_bank[1].u_bank.c_read_word[16]$_DFF_P_/Q 426.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 387.3 ps (at most 150), u_xbar.capture[246]$_DFF_P_/CLK; 13 of 9640 pins over

The memory-test mode reads the same setup and hold figures as the functional mode. Port skew now
passes in every mode. The worst setup path is one long net, not depth::

    Fanout       Cap      Slew     Delay      Time   Description
         6  153.7106    1.4271    1.3319    8.3446 v _171727_/Y (sg13g2_nand2_1)
         2  248.8134    4.7511    4.2499   12.5945 ^ _172544_/Y (sg13g2_nor3_1)
                        4.7576    0.1544   12.7489 ^ u_ready_queue.u_parked.g_head[229].u_head_gate.u_gate/GATE (sg13g2_slgcp_1)
                                           -2.9889   slack (VIOLATED)

Two cells of size 1 drive 154 and 249 fF and take 5.6 ns of the path. Sign-off extracts with
OpenRCX and writes the slow corner's parasitics with ``*C_UNIT 1.12 PF`` and the fast corner's
with 0.88, so at the slow corner every wire carries 12% more capacitance than the flow's
estimates, and its via resistance is 20 ohms a cut against the flow's 2. The flow's last repair
of slew and load ran on global-route parasitics without that margin, and the nets that the
legalization and diodes changed after it were not repaired again.

==================================  ======================  ======================
Sign-off                            route-03                route-05
==================================  ======================  ======================
Setup WNS, slow, func (ns)          -8.652                  -2.989
Setup TNS, slow, func (ns)          -14,220                 -2,634
Failing setup endpoints             7,301                   3,138
Hold WNS, func (ns)                 -0.384 fast             -0.062 slow
Hold WNS, shift (ns)                -0.683 fast             -0.011 fast
Slew violations, slow               1,065                   257
Load violations, slow               370                     64
Clock slew, typical (ps)            877 at 39 pins          387 at 13 pins
clk port registers outside window   2 of 82                 0
Utilization after routing           56.85%                  51.65%
Routing and antennas (min)          131                     54
==================================  ======================  ======================

The logic group, the gate-level runs, power, IR and LVS::

    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  crossings    12 of 12 items passed, 96 s
    PASS  rtl          7 of 7 items passed, 857 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  power        4 of 4 items passed, 892 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  lvs          12 of 12 items passed, 1255 s
    drop/VDD: 0.71708 % (at most 1.6), 8.6 mV at clkbuf_leaf_82_clk_regs (1043.28, 1024.89)
    drop/VSS: 0.76392 % (at most 1.6), 9.17 mV at clkbuf_5_10_0_clk_regs (887.76, 1390.65)

The workload draws 134.1 mW at the typical corner, 62.2 mW of it in the memories and 38.4 mW in the
clock network (route-03: 138.8 and 41.8 mW).

Grid and current density
------------------------

``make current-density SIGNOFF_OUT=build/signoff/power`` passes, so the Metal1 rail segments that
failed on route-02 and route-03 are within the limit::

    pass  VDD Metal1 wires: 467179, worst 0.4088 mA/um of 0.5 (82%), 0.44 um wide, at (836.075, 790.02) to (839.535, 790.02), 0 over
    pass  VDD TopVia1 vias: 11694, worst 0.235 mA per cut of 0.7 (34%), 9 cuts, at (2948.48, 67.92), 0 over
    pass  VSS Metal1 wires: 452975, worst 0.3793 mA/um of 0.5 (76%), 0.44 um wide, at (871.39, 793.8) to (873.585, 793.8), 0 over
    current density: 0 items over the limit

``make grid-load-map SIGNOFF_OUT=build/signoff/power`` reads the new load map::

    134.1 mW, 139.7 mA a rail at 1.25 times and 1.2 V
    share by column, west to east: 0% 13% 7% 6% 9% 8% 9% 6% 6% 3% 31% 1%
    east third 41%
      north 0.85: 28.7 mA, TopMetal1 3.8 um, Metal5 band 14.4 um each way, 41 TopVia1 cuts
    balanced taps at 0.17 0.56 0.87
    grid load map: 0 taps short of their width

The column of 31% is the east column's S and C memories. The balanced positions are within 3% of
the core width of the placed taps, and every tap carries under 29 mA against the 8 um of TopMetal1
and 24 um bands that 44 mA needs, so the grid keeps its taps and straps.

============================================  ==============  ==============
Grid figures at 1.25 times the workload       route-03        route-05
============================================  ==============  ==============
Static IR drop, VDD                           0.708%          0.717%
Static IR drop, VSS                           0.663%          0.764%
Worst Metal1 rail, share of the limit         101%            82%
Largest tap current                           27.8 mA         28.7 mA
============================================  ==============  ==============

Not run
-------

- DRC, which took three hours on route-02, did not fit in the session after the GDS. It ran in
  the next session, with the kit's extra rules, and passed (``signoff run --only drc --out
  build/signoff/drc05``)::

      PASS  drc          3 of 3 items passed, 4178 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

- ``make views`` and a full ``signoff run`` with ``--record``.
- A timing ECO on the routed database, from sign-off's parasitics of this run, was started in a
  build folder variant of its own. On those parasitics it read -2.989 ns, as sign-off did. Its
  load and slew repair put in 58 buffers and resized 48 cells, its setup repair took the worst
  slack from -2.566 to -1.054 ns in its own count (3,148 to 867 failing endpoints, 2,181 cells
  resized), and its hold repair put in 128 buffers. The incremental global route of its 7,851
  changed nets took 20 minutes, and its detailed routing, which covers most of the core since the
  changed nets lie everywhere, was still in its first pass (32,763 markers at 90% of it) when this
  record was written, so it has no routed figure. The ECO's later run to a GDS is eco-01.
