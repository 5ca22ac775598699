eco-05: the timing ECO with a 1 ns slew limit on its load repair
================================================================

eco-04's worst path held two gates that have no larger size in the library, a sg13g2_nand4_1 into
100 fF and a sg13g2_a221oi_1 into 110 fF, 3.4 ns of the path between them. Their output slews, 1.81
and 2.21 ns, lie within the library's limit of 2.507 ns, so the load repair left them, and the setup
repair after routing can size a cell but not buffer an extracted net (RSZ-0075). This run sets a
design slew limit of 1 ns for the ECO's load repair alone (``set_max_transition 1.0`` after the
constraints are written, commit b67bd03), so that every net slower than 1 ns gets buffers ahead of
the setup repair. Everything else is eco-04's: route-06's routed database, sign-off's extraction of
it and wire loads on the new nets.

The run was made by hand with the ``eco`` target's arguments, in a folder of its own and on 4
threads, beside eco-04's sign-off (92 minutes)::

    [INFO RSZ-0034] Found 978 slew violations.
    [INFO RSZ-0039] Resized 707 instances.
    [INFO RSZ-0038] Inserted 664 buffers in 971 nets.
    [INFO FLW-0982] timing ECO: 664 new nets given a wire load
           0* | ... | -3.511 | -1839.8 | -3425.7 | 3069 | u_ready_queue.g_entry\[10\].u_progress_gate.u_gate/GATE
        final | 0 | 2561 | 0 | 0 | 375 | +0.5% | -2.495 | -1332.1 | -652.0 | 2343 | u_ready_queue.order\[106\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 220 hold buffers.
    [INFO FLW-0980] timing ECO: 4809 nets changed

The ECO's own count, -2.495 ns, lies 1.7 ns below sign-off's. A net that the load repair splits
keeps the extraction of its whole former tree on the driver's side, and its new part gets a wire
load as well, so the ECO counts those wires twice. Detailed routing of the 4,809 changed nets
started at 36,829 markers and ended at zero in its tenth pass, and the antenna round after it
left no violation.

Sign-off
--------

Each group ran in a folder of its own with ``-D variant=eco05`` (a link to the run's results):
``build/signoff/e08_timing`` first (parasitics, slack, electrical, clocks), then ``e08_layout``,
``e08_logic``, ``e08_gatesim``, ``e08_power``, ``e08_lvs`` and ``e08_drc`` with the groups of eco-04.
The misses::

    fail setup/func/slow_1p08V_125C: -0.82857 ns (at least 0), u_ready_queue.order[322]$_DFF_P_/Q to u_ready_queue.g_entry[2].u_progress_gate.u_gate/GATE; 724 of 21520 endpoints miss, by 150.9 ns in all
    fail hold/shift/slow_1p08V_125C: -0.042875 ns (at least 0), scan_in[0] to u_ring.u_station.u_reset_sync.release_stage[1]$_DFF_PN0_/SCD; 1 of 31157 endpoints miss
    fail slew/func/slow_1p08V_125C: 37 pins over; worst place49477/A 3.234 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 15 pins over; worst wire58429/X 499.2 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.79465 ns (at most 0.5), u_intake.arrival_task[9]$_DFF_P_/CLK at 3.776, mean 2.981; 1 of 82 port registers over

The worst path now ends at a clock-gate enable, with no stage over 1 ns::

         1   59.6278    1.0977    0.9956    5.1485 v _109809_/Y (sg13g2_nand4_1)
         ...
         3   97.2872    0.4826    0.4323    9.4898 v _117178_/Y (sg13g2_nand2_2)
         8  288.3535    0.0936    0.1803   10.2195 ^ place40986/X (sg13g2_buf_16)
         1   27.8068    0.3128    0.2607   11.1358 v _169432_/Y (sg13g2_o21ai_1)
                                            -0.8286   slack (VIOLATED)

Of the 724 failing endpoints, 36 are clock-gate enables, which the repairs before routing left out
(route-06); 365 are other registers of the ready queue, 88 in the crossbar and 75 in the banks.

==================================  ==============  ==============  ==============
Sign-off                            route-06        eco-04          eco-05
==================================  ==============  ==============  ==============
Setup WNS, slow, func (ns)          -2.221          -2.151          -0.829
Setup TNS, slow, func (ns)          -1,635          -1,204          -150.9
Failing setup endpoints             2,867           2,719           724
Hold WNS, func (ns)                 -0.253 slow     met             met
Hold WNS, shift (ns)                -0.253 slow     -0.037 slow     -0.043 slow
Slew violations, slow               112             21              37
Load violations, slow               13              9               15
Port skew, slow (ns)                0.790           0.791           0.795
==================================  ==============  ==============  ==============

The worst new load misses sit on the repair's own long-wire buffers (``wire58429``, 499 fF); their
nets were not traced.

The other groups::

    PASS  placement    3 of 3 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  macros       15 of 15 items passed, 511 s
    PASS  parasitics   3 of 3 items passed, 588 s
    PASS  corners      15 of 15 items passed, 590 s
    PASS  exceptions   3 of 3 items passed, 930 s
    PASS  constrained  26 of 26 items passed, 931 s
    PASS  sdc          30 of 30 items passed, 931 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 35 s
    PASS  crossings    12 of 12 items passed, 64 s
    PASS  rtl          7 of 7 items passed, 734 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  power        4 of 4 items passed, 474 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  lvs          12 of 12 items passed, 728 s
    PASS  drc          3 of 3 items passed, 6984 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

Power is 135.6 mW at the typical corner on the workload, 62.2 mW of it in the memories and 39.2 mW
in the clock network; the static drop is 0.75% on VDD and 0.79% on VSS.

Own checks
----------

With the ECO's results as the build folder's ``eco`` variant and ``SIGNOFF_OUT`` at
``build/signoff/e08_power``:

=========================  =====================================================  ==========
Check                      Figure                                                 Result
=========================  =====================================================  ==========
``make scan-chains``       eight chains of 1,205, ring segment first in chain 0   pass
``make scan-shift``        1,333 cycles through all eight chains                  pass
``make clock-trunk``       0.4 um rule on every segment from the pin to the       pass
                           first branch
``make clock-figures``     utilization 52.52% (cells 1.5022 mm2); registers'      pass
                           arrival spread 1.373 ns slow, 0.675 ns fast
``make current-density``   worst VDD Metal1 rail 77% of the limit                 pass
``make grid-load-map``     largest tap 29.1 mA; balanced taps 0.17, 0.56, 0.87    pass
=========================  =====================================================  ==========

The 664 buffers add 0.31 points of utilization against eco-04, within the 53% that the outline
allows after routing.

What is open
------------

- Setup: 724 endpoints, the worst a clock-gate enable. The enables want the repairs before routing
  (commit bfbae04), and the placement repair its estimate (commit c41f128); neither has been run
  through routing yet.
- The ECO's own count reads the split nets twice and lies 1.7 ns below sign-off's, so its setup
  repair chased misses that sign-off does not see.
- The ECO's hold repair reads the functional constraints only, and one scan input misses hold by
  43 ps in the shift mode.
- Port skew: a far sink should hang on a nearer leaf rather than on a chain of buffers.
