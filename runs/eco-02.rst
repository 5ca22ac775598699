eco-02: a second round of the timing ECO
========================================

``flow/eco.tcl`` once more, on eco-01's final database and sign-off's extraction of it (the
parasitics folder of eco-01's layout group), in a work folder of its own, on 8 threads and with
the ``eco`` target's arguments. The question was whether a second round mends what the first
round's repairs could not see: the nets that eco-01's repair_design made had no extraction and
were estimated without wire (``EST-0027``), such as ``fanout54300``, a sg13g2_buf_1 that drives
373 fF once routed on eco-01's worst path.

The ECO
-------

::

    worst slack max -2.449
    tns max -505.5
    worst slack min 0.045
    [INFO RSZ-0034] Found 48 slew violations.
    [INFO RSZ-0035] Found 8 fanout violations.
    [INFO RSZ-0036] Found 48 capacitance violations.
    [INFO RSZ-0038] Inserted 20 buffers in 103 nets.
    [INFO RSZ-0094] Found 2361 endpoints with setup violations.
        final | ... | -1.083 | -292.1 | -50.2 | 345 | u_ready_queue.g_entry\[12\].u_progress_gate.u_gate/GATE
    [INFO RSZ-0051] Resized 855 instances: 855 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0981] timing ECO: 88504 cells locked in legalization
    [INFO FLW-0980] timing ECO: 1997 nets changed

The setup repair again only resized (1,001 times ``RSZ-0075 makeBufferedNet failed``). Detailed
routing, two antenna rounds (15 and 3 nets, 33 diodes) and the final report took 49 minutes;
8.39 m of wire, 681,218 vias.

Sign-off
--------

Groups as in eco-01, with ``-D variant=eco02`` and the output folders ``build/signoff/e06_*``.
Placement, antenna, grid, routing, macros, parasitics, corners, constrained, exceptions, sdc,
size, structure, equiv, crossings, rtl, gatesim (24 of 24), power, IR, LVS and DRC pass. The
misses::

    fail setup/func/slow_1p08V_125C: -2.3478 ns (at least 0), u_ready_queue.u_parked.stage_valid$_SDFF_PP0_/Q to u_ready_queue.u_parked.read_link_q[4]$_DFF_P_/D; 2308 of 21520 endpoints miss, by 484 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.008624 ns (at least 0), scan_in[0] to u_ring.u_station.ring_out_data[1]$_DFF_PN0_/SCD; 1 of 31157 endpoints miss, by 0.008624 ns in all
    fail slew/func/slow_1p08V_125C: 46 pins over; worst g_bank[0].u_bank.u_descriptor.u_macro/A_DIN[14] 1.145 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 49 pins over; worst place41315/X 710.5 fF (at most 600), fanout54503/X 374.1 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 387.36 ps (at most 150), u_xbar.capture[246]$_DFF_P_/CLK; 14 of 9640 pins over

The worst path is eco-01's, now through a buffer that this round's fanout repair put in::

         3  159.0336    0.1358    0.2818    6.0025 v place43674/X (sg13g2_buf_8)
         8  320.5732    1.6604    1.2189    7.2214 v fanout54502/X (sg13g2_buf_1)
         1  257.9176    0.8343    0.9357   11.9598 ^ _136527_/X (sg13g2_and4_2)
                                           -2.3478   slack (VIOLATED)

So each round's repair_design makes new nets that it sizes without wire, and a second round
gains 0.10 ns of worst slack and 21 ns of TNS while 174 more endpoints fail. The flow keeps one
round of the ECO; the remedy lies before routing, where route-06 estimates with sign-off's
parasitics.

==================================  ======================  ======================
Sign-off                            eco-01                  eco-02
==================================  ======================  ======================
Setup WNS, slow, func (ns)          -2.449                  -2.348
Setup TNS, slow, func (ns)          -505.5                  -484
Failing setup endpoints             2,134                   2,308
Hold WNS, shift (ns)                -0.005 fast             -0.009 fast
Slew violations, slow               58                      46
Load violations, slow               48                      49
Clock slew, typical (ps)            387 at 13 pins          387 at 14 pins
==================================  ======================  ======================

DRC with the kit's extra rules (``--only drc --out build/signoff/e06_drc``) passes::

    PASS  drc          3 of 3 items passed, 2846 s

The own checks on eco-02 (``FINAL_RESULTS`` at its results, ``SIGNOFF_OUT`` at
``build/signoff/e06_power``): scan chains, scan shift, clock trunk and current density pass (worst
VDD Metal1 rail 82%), and the clock figures read 51.97% utilization and an arrival spread of
0.757 ns slow and 0.463 ns fast. ``make grid-load-map`` was not run on it.
