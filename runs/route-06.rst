route-06: the flow's estimates at sign-off's parasitics
=======================================================

Route-05's sign-off misses came from nets that the flow's last repair passed and that sign-off's
extraction put over their limits: sign-off writes the slow corner's parasitics with
``*C_UNIT 1.12 PF`` and the fast corner's with 0.88, and extracts 20 ohms a via cut where the
platform's estimates take 2. This run takes the unchanged synthesis and floorplan of route-05 from
placement on with four changes:

- ``flow/parasitics.tcl`` (commit e236028) sets the platform's per-layer values again for each
  corner with the capacitance scaled by 1.12 and 0.88, and Via1 to Via4 at 20 ohms a cut; the flow
  reads it as ``LAYER_PARASITICS_FILE``, and the project's own steps source it. On route-05's
  global-route database it reads -1.768 ns and -510.1 ns of TNS where the platform's values read
  -1.143 and -59.2 (sign-off on the extracted layout: -2.989 and -2,634).
- repair_design keeps a fifth of each slew and load limit in hand (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` of 20), and the hook after global routing repairs again after the antenna diodes
  (commit e236028; the second round was taken out again, below).
- Register clock pins more than 450 um of wire from their tree driver get a buffer every 250 um
  (``flow/hooks/clock_far_sinks.tcl``, commits 112a9a0 and c847d8b): on route-05's tree 26 such
  pins, among them the 13 that broke the clock slew limit.
- The setup repair at the tree works on the worst fifth of its failing endpoints (commit 58d03ed).

The run stopped twice in the hook after global routing (below). The third try, at commit ae77b69,
went through detailed routing and the final stage, and its routed database is the start of the
timing ECO (eco-04).

Placement
---------

Timing-driven global placement read -4.35 ns on the new estimates. The setup repair after
legalization (``flow/hooks/placed_repair.tcl``) took the worst slack from -1.871 to -0.129 ns in
317 s (85 buffers, 342 cells resized), and the legalization after it gave back 0.39 ns::

    [INFO RSZ-0094] Found 2242 endpoints with setup violations.
        final | 9 | 342 | 85 | 0 | 47 | +0.1% | -0.129 | -10.7 | -0.4 | 5 | u_ready_queue.order\[106\]$_DFF_P_/D
    Design area 3447459 um^2 49% utilization.
    worst slack max -0.520
    tns max -89.4

Route-05 read -0.083 ns and -0.5 ns at this point, on the platform's estimates.

Clock tree
----------

The tree step ran as in route-05 (8 minutes). Its repair step first stopped at once with
``FLW-0951`` (the clock arrival helpers read a timing graph that the far-sink buffers had left
stale, commit c847d8b), then ran its setup repair on all 2,625 failing endpoints for 37 minutes
(880 iterations, the worst slack at -0.836 ns from the 100th on) while the ECO of eco-01 and DRC
of route-05 shared the cores, and was stopped. The third try repaired the worst fifth::

    [INFO FLW-0960] far clock sinks: 23 register pins over 450.0 um from their driver, 73 buffers
    [INFO FLW-0950] clock gates: 320, 15 delay buffers, gated registers from -0.031 to 0.368 ns about the mean arrival 3.164 ns at the slow corner
    [INFO RSZ-0099] Repairing 525 out of 2625 (20.00%) violating endpoints...
           0* | ... | -1.303 | -740.8 | -994.6 | 2625 | _217326_/D
        final | 35 | 1211 | 339 | 0 | 232 | +0.3% | -0.550 | -265.6 | -118.2 | 616 | u_xbar.buffer_task\[98\]$_DFFE_PP_/D
    Took 2567 seconds: repair_timing ... -repair_tns 20 ... -setup
    [INFO RSZ-0032] Inserted 760 hold buffers.
    worst slack max -0.996
    tns max -156.8
    clock slow: 9551 registers, insertion 2.922 to 4.666 ns, mean 3.166, skew 1.744
    clock fast: 9551 registers, insertion 1.390 to 2.396 ns, mean 1.508, skew 1.006
    memory clock lead, least: slow -0.626 ns, fast -0.262 ns

The hold repair and the legalization after the setup repair gave back 0.45 ns, as legalization did
after placement. The latest registers, up to 4.666 ns, are among the 43 that exchange data with
bank 3's dependency memory (2.981 to 4.666 ns); route-05's tree spread 2.835 to 3.586 ns. This
was not traced further in this run.

Global routing
--------------

The global route had no overflow, 10.09 m of wire, and Metal2 to Metal5 at 31%, 36%, 16% and 22%.
In the hook, repair_design with the incremental route closed and the margins of 20 took 2,542 s::

    [INFO RSZ-0034] Found 309 slew violations.
    [INFO RSZ-0036] Found 74 capacitance violations.
    [INFO RSZ-0038] Inserted 362 buffers in 366 nets.
    [INFO RSZ-0094] Found 2590 endpoints with setup violations.
           0* | ... | -1.925 | -558.0 | -935.9 | 2590 | g_bank\[3\].u_bank.u_ready.hold_priority\[5\]$_SDFFE_PP0P_/D
        1370* | ... | -0.795 | -406.1 | -577.5 | 2590 | u_ready_queue.order\[106\]$_DFF_P_/D
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (350, 210) usage=65535 limit=2800

The setup repair ran with the incremental route held open, as in route-05, and the router's
incremental update stopped it after 1,370 iterations and 65 minutes of the step. Commit 3869a86
closes the incremental route during the timing repair, as the stock flow does, and the global
route ran again from the same tree at that commit. Its first round of repairs went through::

    [INFO RSZ-0038] Inserted 362 buffers in 366 nets.
        final | 57 | 751 | 222 | 0 | 259 | +0.2% | -0.782 | -376.6 | -364.8 | 1862 | u_ready_queue.order\[106\]$_DFF_P_/D
    Took 1100 seconds: repair_timing ... -setup -max_iterations 2000 -verbose
    [INFO RSZ-0032] Inserted 177 hold buffers.
    routed repair round 1:
    worst slack max -0.892
    tns max -528.8
    worst slack min 0.035
    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR EST-0104] inconsistent parasitics state

The antenna repair found no violation, and the second round stopped at once in its repair_design
with ``EST-0104``, after 72 minutes of the step; no database was written. Commit ae77b69 takes the
second round out, so that the hook repairs once. On the platform's estimates route-05's hook had
ended at -1.143 ns; on the project's parasitics route-05's global-route database reads -1.768 ns,
so route-06 ends its global-route repairs 0.9 ns ahead of route-05 on the same estimates.

Detailed routing and sign-off
-----------------------------

At commit ae77b69 the hook after global routing repaired once (73 minutes), as above, and
detailed routing on 12 threads took 37 minutes to zero markers after its fourth pass, with 8.34 m of wire (Metal2 1.68 m,
Metal3 3.01 m, Metal4 1.46 m, Metal5 2.20 m). Sign-off's timing groups on the routed database, in
``build/signoff/r06_timing``::

    fail setup/func/slow_1p08V_125C: -2.2212 ns (at least 0), u_ready_queue.order[183]$_DFF_P_/Q to u_ready_queue.order[106]$_DFF_P_/D; 2867 of 21520 endpoints miss, by 1635 ns in all
    fail hold/func/slow_1p08V_125C: -0.25311 ns (at least 0), g_bank[3].u_bank.c_write_data[30]$_SDFF_PN0_/Q to g_bank[3].u_bank.u_dependency.u_macro/A_DIN[30]; 3 of 21512 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.071079 ns (at least 0), g_bank[3].u_bank.c_write_data[29]$_SDFF_PN0_/Q to g_bank[3].u_bank.u_dependency.u_macro/A_DIN[29]; 18 of 21512 endpoints miss
    fail slew/func/slow_1p08V_125C: 112 pins over; worst ANTENNA_164/A 3.629 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 13 pins over; worst _145712_/X 442.1 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.78953 ns (at most 0.5), u_intake.arrival_task[9]$_DFF_P_/CLK at 3.761, mean 2.971; 1 of 82 port registers over

Against route-05 the worst setup slack is 0.77 ns better and the TNS 1,000 ns better, and no
register breaks the clock slew limit any more (route-05: 13). Three findings came out of it:

- The constraints that the tree step writes still carry the step's own setup exception on the 640
  clock-gate enables: the step sources the constraints again after its setup repair, which adds
  to them and takes nothing away. The repairs at global route therefore left the enables out, and
  136 of them miss at sign-off, the worst by 2.03 ns. Commit bfbae04 unsets the exception.
- The port register ``u_intake.arrival_task[9]`` is clocked 0.79 ns after the mean of the port
  registers, because it sits at the end of a chain of five far-sink buffers
  (``clkbuf_far_22_1`` to ``_5``, 0.72 ns), 1.2 mm from the leaf buffer of its cluster. A far
  sink wants a nearer leaf, not a chain.
- Two gates that have no larger size in the library take 3.4 ns of the worst path: a
  sg13g2_nand4_1 into 100 fF (1.53 ns) and a sg13g2_a221oi_1 into 110 fF (1.86 ns). Only a buffer
  mends them, and the setup repair after routing cannot buffer an extracted net.

What the run shows
------------------

- With sign-off's parasitics the flow sees route-05's misses early: -0.520 ns after placement and
  -0.996 ns after the tree, where the platform's estimates read -0.083 and -0.319.
- The slack falls by about 0.4 ns after each repair (-0.129 to -0.520 after placement, -0.550 to
  -0.996 after the tree). After placement the repair had worked on the platform's estimates
  (place-11). After the tree the drop comes with the hold repair and legalization, and was not
  traced.
- repair_design after global routing takes 42 minutes with the margins, the setup repair 18 and
  the hold repair 4; the first round of the hook ends at -0.892 ns and -528.8 ns of TNS, with the
  gate enables left out.
- After routing, sign-off reads -2.221 ns and -1,635 ns of TNS (route-05: -2.989 and -2,634), and
  the far-sink buffers have cleared the clock slew misses.
