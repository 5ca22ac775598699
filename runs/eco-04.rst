eco-04: the timing ECO on route-06, with wire loads on its new nets
===================================================================

The timing ECO (``flow/eco.tcl``) reads sign-off's extraction of the routed database and repairs
load, slew, setup and hold on it. A net that its load repair makes has no extraction, and eco-01
timed such nets with their pin loads alone (EST-0027). From commit d7b8f1a each new net gets a wire
load from its half-perimeter and its fanout, at the median capacitance per um that route-05's slow
extraction shows for nets of that fanout (``scripts/wire_cap_per_length.py``)::

    fanout   1:  12361 nets, fF per um: median 0.202, quartiles 0.094 and 0.242
    fanout 2-3:  10620 nets, fF per um: median 0.216, quartiles 0.185 and 0.245
    fanout 4-7:   9772 nets, fF per um: median 0.253, quartiles 0.226 and 0.282
    fanout  8+:   4795 nets, fF per um: median 0.278, quartiles 0.248 and 0.309

Every other net keeps its extraction, a resized driver's too. The loads are set after the
constraints are written, so that they stay out of the final SDC. The run is ``make eco`` on
route-06's routed database (47 minutes with sign-off's extraction, 12 threads)::

    worst slack max -2.221
    tns max -1634.6
    worst slack min -0.253
    [INFO RSZ-0038] Inserted 42 buffers in 85 nets.
    [INFO FLW-0982] timing ECO: 42 new nets given a wire load
           0* | ... | -2.819 | -1609.2 | -1759.6 | 2944 | u_ready_queue.g_entry\[10\].u_progress_gate.u_gate/GATE
        final | 0 | 662 | 0 | 0 | 114 | +0.1% | -1.989 | -1076.7 | -940.4 | 2629 | u_ready_queue.order\[106\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 217 hold buffers.
    [INFO FLW-0980] timing ECO: 1327 nets changed

Detailed routing of the changed nets ended with zero markers and no antenna violation.

Sign-off
--------

Each group ran in a folder of its own on the build folder's ``eco`` variant (kept as ``eco04``
since eco-05): ``--only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/e07_layout``, ``--only size,equiv,rtl,structure,crossings --out
build/signoff/e07_logic``, ``--only gatesim --out build/signoff/e07_gatesim``, ``--only power,ir
--out build/signoff/e07_power``, ``--only lvs --out build/signoff/e07_lvs`` and ``--only drc --out
build/signoff/e07_drc``. The misses::

    fail setup/func/slow_1p08V_125C: -2.1506 ns (at least 0), u_ready_queue.order[183]$_DFF_P_/Q to u_ready_queue.order[106]$_DFF_P_/D; 2719 of 21520 endpoints miss, by 1204 ns in all
    fail hold/shift/slow_1p08V_125C: -0.037435 ns (at least 0), scan_in[0] to u_ring.u_station.u_reset_sync.release_stage[1]$_DFF_PN0_/SCD; 1 of 31157 endpoints miss
    fail slew/func/slow_1p08V_125C: 21 pins over; worst u_ready_queue.u_parked.g_head[138].u_head_gate.u_gate/GATE 2.654 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout57996/X 360.5 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.79094 ns (at most 0.5), u_intake.arrival_task[9]$_DFF_P_/CLK at 3.759, mean 2.968; 1 of 82 port registers over

The worst path is route-06's, with two gates that have no larger size in the library::

         2   37.2795    0.1605    0.4588    3.6070 ^ u_ready_queue.order[183]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  101.0640    1.8128    1.5210    5.1280 v _109237_/Y (sg13g2_nand4_1)
         ...
         2   94.9295    0.0861    0.2041   10.1775 v place40059/X (sg13g2_buf_8)
         1  111.7318    2.2059    1.8307   12.0082 ^ _164329_/Y (sg13g2_a221oi_1)
                                           -2.1506   slack (VIOLATED)

The setup repair sized 662 cells and could not buffer these nets (RSZ-0075), so the ECO's own
count stayed at -1.989 ns from its 20th iteration on. 120 clock-gate enables still miss, the worst
by 1.39 ns: the repairs before routing left them out (route-06, commit bfbae04).

==================================  ======================  ======================
Sign-off                            route-06                eco-04
==================================  ======================  ======================
Setup WNS, slow, func (ns)          -2.221                  -2.151
Setup TNS, slow, func (ns)          -1,635                  -1,204
Failing setup endpoints             2,867                   2,719
Hold WNS, func (ns)                 -0.253 slow             met
Hold WNS, shift (ns)                -0.253 slow             -0.037 slow
Slew violations, slow               112                     21
Load violations, slow               13                      9
Clock slew                          met                     met
Port skew, slow (ns)                0.790                   0.791
==================================  ======================  ======================

The other groups::

    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  crossings    12 of 12 items passed, 63 s
    PASS  rtl          7 of 7 items passed, 739 s
    PASS  gatesim      24 of 24 items passed, 408 s
    PASS  power        4 of 4 items passed, 478 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  lvs          12 of 12 items passed, 753 s
    PASS  drc          3 of 3 items passed, 6936 s

Power is 135.4 mW at the typical corner on the workload (eco-01: 134.3 mW), 62.2 mW of it in the
memories and 39.2 mW in the clock network; the static drop is 0.75% on VDD and 0.79% on VSS.

Own checks
----------

With ``FINAL_RESULTS`` at the ECO's results and ``SIGNOFF_OUT`` at ``build/signoff/e07_power``:

=========================  =====================================================  ==========
Check                      Figure                                                 Result
=========================  =====================================================  ==========
``make scan-chains``       eight chains of 1,205, ring segment first in chain 0   pass
``make scan-shift``        1,333 cycles through all eight chains                  pass
``make clock-trunk``       0.4 um rule on every segment from the pin to the       pass
                           first branch
``make clock-figures``     utilization 52.21% (cells 1.4807 mm2); registers'      pass
                           arrival spread 1.440 ns slow, 0.728 ns fast
``make current-density``   worst VDD Metal1 rail 76% of the limit                 pass
``make grid-load-map``     largest tap 29.1 mA; balanced taps 0.17, 0.56, 0.87    pass
=========================  =====================================================  ==========

The arrival spread is twice eco-01's (0.764 ns at the slow corner): route-06's far-sink buffers
chain up to five buffers behind a leaf, and the latest registers sit at the ends of those chains.

What is open
------------

- Setup: single-size gates that drive long wires on the failing paths want a buffer ahead of the
  setup repair, which the ECO does not yet place; the clock-gate enables want the repairs before
  routing (fixed in the flow at commit bfbae04, not yet run through routing).
- The ECO's hold repair reads the functional constraints only, and one scan input misses hold by
  37 ps in the shift mode.
- Port skew: a far sink should hang on a nearer leaf rather than on a chain of buffers.
