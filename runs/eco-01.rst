eco-01: timing ECO on route-05's routed database
================================================

The first run of the timing ECO (``flow/eco.tcl``, the flow variant ``eco``) to a GDS. It starts
from route-05's final database, unchanged, and from sign-off's own extraction of it (the
parasitics folder of route-05's layout group: the slow corner's file with ``*C_UNIT 1.12 PF``, the
fast corner's with 0.88, 20 ohms a via cut). ``flow/eco.tcl`` as at commit 0aaca08 ran with the
arguments of the ``eco`` make target (``ECO_SETUP_ITERATIONS=2000``), but by hand, in a work
folder of its own and on 8 threads, since route-06 held the build folder's base variant; the make
target runs it on 12. The final SDC was copied from ``6_1_fill.sdc`` by hand; the make target does
so since commit 69ec819.

A first try of the same script, with the cells that the ECO neither adds nor resizes locked during
legalization, routed clean, but the router had rerouted the clk trunk (non-default rule) beside
changed nets and left it starting off its pin: the final report's extraction warned
``RCX-0114 Net 108233 clk does not start from an iterm or a bterm`` and ``ODB-0395 cannot order
clk`` and wrote a parasitics file that OpenSTA refused (``STA-1670``, an empty ``*CONN`` for clk).
Commit 0aaca08 routes the nets with a non-default rule anew from their guides, and this run is
that script. The ECO of route-05's record, which did not lock cells, changed 7,851 nets; this
one changed 3,363.

The ECO
-------

On sign-off's extraction the database reads as sign-off read it, then repair_design, the setup
repair and the hold repair run on it::

    worst slack max -2.989
    tns max -2633.8
    worst slack min -0.062
    [INFO RSZ-0034] Found 114 slew violations.
    [INFO RSZ-0035] Found 28 fanout violations.
    [INFO RSZ-0036] Found 68 capacitance violations.
    [INFO RSZ-0038] Inserted 83 buffers in 207 nets.
    [INFO RSZ-0094] Found 3148 endpoints with setup violations.
        final | ... | -1.054 | -364.4 | -146.0 | 867 | u_ready_queue.worst_priority_q\[2\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2181 instances: 2181 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 129 hold buffers.
    [INFO FLW-0981] timing ECO: 87215 cells locked in legalization
    [INFO FLW-0980] timing ECO: 3363 nets changed

The setup repair inserted no buffer: each try to buffer an extracted net ended in
``RSZ-0075 makeBufferedNet failed``, so it only resized. The nets that repair_design made have no
extraction, and the repairs estimated them from wire-load models (``EST-0027``), that is without
wire.

Detailed routing of the changed nets began at 27,248 markers and reached zero in its tenth pass
after 24 minutes; one antenna round (26 nets, 48 diodes) then routed clean. The ECO took 56
minutes and the final report and GDS four more. 8.38 m of wire, 677,312 vias.

Sign-off
--------

Each group ran in a folder of its own, from a work tree at the ECO's commit with
``-D variant=eco05`` (a link to the ECO's results): ``--only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/e05_layout``, ``--only size,equiv,rtl,structure,crossings --out
build/signoff/e05_logic``, ``--only gatesim --out build/signoff/e05_gatesim``, ``--only power,ir
--out build/signoff/e05_power``, ``--only lvs --out build/signoff/e05_lvs`` and ``--only drc --out
build/signoff/e05_drc``. Placement, antenna, grid, routing, macros, parasitics, corners,
constrained, exceptions, sdc, size, structure, equiv, crossings, rtl, gatesim (24 of 24), power,
IR, LVS and DRC (with the kit's extra rules) pass. The misses::

    fail setup/func/slow_1p08V_125C: -2.4491 ns (at least 0), u_ready_queue.u_parked.stage_valid$_SDFF_PP0_/Q to u_ready_queue.u_parked.read_link_q[4]$_DFF_P_/D; 2134 of 21520 endpoints miss, by 505.5 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.00465 ns (at least 0), scan_in[0] to u_ring.u_station.ring_out_data[1]$_DFF_PN0_/SCD; 1 of 31157 endpoints miss, by 0.00465 ns in all
    fail slew/func/slow_1p08V_125C: 58 pins over; worst g_bank[0].u_bank.u_descriptor.u_macro/A_DIN[14] 2.31 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 48 pins over; worst fanout54316/X 527.2 fF (at most 300), place41315/X 708.6 fF (at most 600)
    fail slew/func/typ_1p20V_25C: 387.35 ps (at most 150), u_xbar.capture[246]$_DFF_P_/CLK; 13 of 9640 pins over

Hold in the functional and memory-test modes now passes at every corner. The worst setup path
runs through a buffer that the ECO's fanout repair put in::

         2   41.8672    0.0855    0.3095    6.9354 v place43481/X (sg13g2_buf_4)
         8  373.3349    1.9289    1.4160    8.3514 v fanout54300/X (sg13g2_buf_1)
         1   11.8418    0.4873    0.9961    9.3476 ^ _136261_/Y (sg13g2_a221oi_1)
         1  253.1675    0.8241    1.0844   12.0678 ^ _136527_/X (sg13g2_and4_2)
                                           -2.4491   slack (VIOLATED)

``fanout54300`` is a sg13g2_buf_1 that drives 373 fF once routed: the repair sized it for a net
without wire. The ECO's own count after its setup repair, -1.054 ns, therefore lies 1.4 ns above
sign-off's. A second round on this database, from sign-off's extraction of it, sees those nets
with their wires (eco-02). The clock slew is the tree's, which the ECO leaves alone.

==================================  ======================  ======================
Sign-off                            route-05                eco-01
==================================  ======================  ======================
Setup WNS, slow, func (ns)          -2.989                  -2.449
Setup TNS, slow, func (ns)          -2,634                  -505.5
Failing setup endpoints             3,138                   2,134
Hold WNS, func (ns)                 -0.062 slow             met
Hold WNS, shift (ns)                -0.011 fast             -0.005 fast
Slew violations, slow               257                     58
Load violations, slow               64                      48
Clock slew, typical (ps)            387 at 13 pins          387 at 13 pins
Power, workload (mW)                134.1                   134.3
IR drop VDD / VSS                   0.717% / 0.764%         0.718% / 0.765%
==================================  ======================  ======================

The other groups::

    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  crossings    12 of 12 items passed, 74 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  power        4 of 4 items passed, 532 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  lvs          12 of 12 items passed, 821 s
    PASS  drc          3 of 3 items passed, 3002 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: density was not checked

Own checks
----------

From the same work tree, with ``FINAL_RESULTS`` set to the ECO's results and ``SIGNOFF_OUT`` to
``build/signoff/e05_power``:

=========================  =====================================================  ==========
Check                      Figure                                                 Result
=========================  =====================================================  ==========
``make scan-chains``       eight chains of 1,205, ring segment first in chain 0   pass
``make scan-shift``        1,333 cycles through all eight chains                  pass
``make clock-trunk``       0.4 um rule on every segment from the pin to the       pass
                           first branch, after the trunk was routed anew
``make clock-figures``     utilization 51.89% (cells 1.4582 mm2); registers'      pass
                           arrival spread 0.764 ns slow, 0.472 ns fast
``make current-density``   worst VDD Metal1 rail 82% of the limit                 pass
``make grid-load-map``     largest tap 28.8 mA; balanced taps 0.17, 0.56, 0.87    pass
=========================  =====================================================  ==========
