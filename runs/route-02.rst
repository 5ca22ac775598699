route-02: detailed routing to a GDS
===================================

Detailed routing, fill and the final stage of route-01's global route (cts-04 database, commit
fcd6271 for every stage up to global routing), then sign-off's layout, timing, decks, power, logic
and gate-level groups, each in an output folder of its own, and the project's own checks on the
final database. The GDS, netlist and SPEF are ``build/flow/results/.../6_final.*`` at commit
c901866.

Detailed routing
----------------

The first detailed route of this database (commit 07d6e5a) came down to 11 markers by its 13th
pass and stayed there for five more, each a Metal2 spacing violation or short against the root net
of a parked list's clock gate::

    violation type: Metal Spacing
        srcs: net:net44139 net:u_ready_queue.u_parked.g_head\[112\].head_clk
        bbox = (313.7800, 973.4150) - (313.8200, 973.7050) on Layer Metal2

The tree builder gives the root net of each gated subtree a double-spacing rule, and these roots
stand among the densest cells of the central channel. It was stopped in its 18th pass, since the
stubborn-tile passes took 10 to 14 minutes each and the flow allows 64. The new
``flow/hooks/detail_route_prepare.tcl`` takes the rule off 718 gated clock nets before routing and
keeps it on the ``clk`` trunk (0.4 um) and the main tree. Routing now stops after 12 passes and runs
on 12 threads.

=====  ==========  ======================
Pass   Markers     Time (12 threads)
=====  ==========  ======================
0      57,003      27 min
1      25,614      21 min
2      24,163      17 min
3      1,392
4      159
5      41
6, 7   8
8      0           95 min in all
=====  ==========  ======================

The wire comes to 9.66 m (Metal2 1.92, Metal3 3.24, Metal4 1.75, Metal5 2.75) with 733,949 vias.
Global routing's guides were 11.45 m, most of the difference being the guides' own width.

Own checks on the final database
--------------------------------

=========================  =====================================================  ==========
Check                      Result                                                 Verdict
=========================  =====================================================  ==========
``make scan-chains``       9,640 scan flops, eight chains of 1,205, ring segment  pass
                           at positions 0 to 88 of chain 0
``make scan-shift``        1,333 shift cycles at 50 ns through all eight chains   pass
``make clock-trunk``       both trunk nets at 0.4 um on Metal2 to Metal4          pass
``make clock-figures``     utilization 56.87% (cells 1.4674 mm2, macros 2.1573    pass at the
                           mm2, core 6.3736 mm2)                                  check's 57%
``make clock-figures``     clk insertion 3.041 to 4.572 ns, mean 3.405, at slow;  reported
                           1.434 to 2.541, mean 1.619, at fast
=========================  =====================================================  ==========

The spread of the registers' arrivals is 1.532 ns at the slow corner and 1.106 ns at the fast one,
against 0.485 and 0.325 ns on placement parasitics after the tree (cts-04). The clock nets detour
through the gaps like the data nets (groute-02), so the tree that was balanced on placement
parasitics is not balanced on the routed wires.

The flow's own drop analysis after extraction (vectorless) reads 0.84% on VDD and 0.76% on VSS.

Sign-off
--------

Each group ran with ``signoff run signoff/yeovil_tsu.toml --only GROUP --out build/signoff/GROUP``
on the final database and GDS.

============  ==============================================================  ========
Check         Result                                                          Verdict
============  ==============================================================  ========
placement     legal, taps in place                                            pass
grid          every supply pin on its net, one piece, fed from the pins       pass
antenna       88 nets over the ratio, up to 343.89 against 200                fail
routing       router's checker, opens, shorts, wires inside the die           pass
macros        inside the die, no overlap, on the grid, views agree            pass
size          56,492 cells, buffers and ties aside (at most 96,000)             pass
structure     no latch, loop or stray net but the 17 listed reserved inputs   pass
equiv         final netlist equal to the synthesized one (scan held off)      pass
rtl           final netlist matches the RTL                                   pass
crossings     12 of 12                                                        pass
gatesim       24 of 24, every run on both netlists, ``mbist`` included        pass
corners       15 of 15                                                        pass
parasitics    extracted on every loaded net                                   pass
sdc           30 of 30                                                        pass
constrained   26 of 26                                                        pass
exceptions    3 of 3                                                          pass
slack         setup -8.019 ns (func, slow), hold -0.578 ns (func, fast)       open
electrical    1,111 slew and 380 load violations at the slow corner           fail
clocks        clock slew 777 ps at 61 gated registers, ring port skew 3.71    fail
              ns in the shift mode
============  ==============================================================  ========

::

    fail setup/func/slow_1p08V_125C: -8.0192 ns (at least 0), g_bank[2].u_bank.dbe$_SDFF_PN0_/Q to u_ring.u_registers.dbe_task[10]$_SDFFE_PN0P_/D; 6363 of 21520 endpoints miss, by 1.256e+04 ns in all
    fail hold/func/fast_1p32V_m40C: -0.57821 ns (at least 0), u_ring.u_registers.wdata[1]$_SDFFE_PN0P_/Q to u_xbar.g_memory[2].u_memory.u_macro/A_DIN[14]; 84 of 21512 endpoints miss, by 11.69 ns in all
    fail slew/func/slow_1p08V_125C: 1111 pins over; worst place48054/A 7.175 ns (at most 2.507), _193291_/B1 7.175 ns (at most 2.507)

The worst setup path runs from bank 2 to the ring's register file across the rows, and the slew
and load misses sit on the same detoured nets (groute-02). Hold misses are at memory data inputs
whose clock the slack balancing of cts-04 delayed.

Power and IR
------------

The first two power runs stopped on the workload's ring period (``period/ring_clk: the workload
... runs ring_clk at 8.696 ns, and the mode func signs it off at 50 ns``), because the bench
shortens the ring to 10 ns and lets it follow ``clk`` while memories load, and the third on the
bench's cycle limit (``watchdog: the run took too many cycles`` at 600,001), since with the ring at
50 ns the graph loads and runs in 669,259 cycles. With ``+max_cycles=800000`` in ``[power]`` both
groups pass (``signoff run --only power,ir --out build/signoff/power``, commit 5059a85)::

    power total pass 140 mW on the run +test=workload +ring_ns=50 +ring_bulk_ns=50 +max_cycles=800000, mode func, corner typ_1p20V_25C
    ir drop/VDD pass 0.785 % (at most 1.6), 9.42 mV at delaybuf_29_clk (1518.96, 851.007)
    ir drop/VSS pass 0.73567 % (at most 1.6), 8.83 mV at hold55623 (1467.56, 854.072)

Of the 140 mW, the memories draw 62.2 mW and the clock network 43.1 mW. The activity window is the
workload's 1,000 steady cycles, from 5,525,460 to 5,534,156 ns.

``make current-density SIGNOFF_OUT=build/signoff/power`` reads the IR check's currents at 1.25
times against half the technology LEF's limits. Every via, Metal5 and TopMetal1 segment passes,
with TopVia1 at 38% and TopMetal1 at 24% of the limit at the taps. Two Metal1 rail segments of VDD
fail::

    FAIL  VDD Metal1 wires: 435404, worst 0.6 mA/um of 0.5 (120%), 0.44 um wide, at (1536.7, 850.5) to (1538.33, 850.5), 2 over

Both lie under the chain of 40 ``sg13g2_buf_16`` that the tree builder put ahead of the ring clock
multiplexer's test input (``delaybuf_61_clk`` and the 39 ahead of it, behind
``clkbuf_leaf_79_clk``), which also holds the worst drop. The same chain makes the ring registers 3.7 ns late in the shift mode (clocks, above).

``make grid-load-map SIGNOFF_OUT=build/signoff/power`` sizes each tap from the instance power::

    140.0 mW, 145.8 mA a rail at 1.25 times and 1.2 V
    east third 39%
    north 0.85: 28.2 mA, TopMetal1 3.8 um, Metal5 band 14.1 um each way, 40 TopVia1 cuts
    balanced taps at 0.30 0.56 0.86
    grid load map: 0 taps short of their width

The east third draws 39% of the current, against the 60% that the plan estimated, and the largest
tap current is 28.2 mA, against the 44 mA that the plan sized the taps for. Moving the taps to the
balanced positions lowers the largest tap current by 0.2 mA only, so the taps stay where they are.
The 8 um taps, 24 um bands and the strap density keep their sizes: the drop is half of the limit,
and the narrower straps that the load map allows were not tried in this run.

DRC and LVS
-----------

Both pass (``signoff run --only drc,lvs --out build/signoff/decks``, commit d765a7b's
configuration)::

    PASS  lvs          12 of 12 items passed, 3326 s
    PASS  drc          3 of 3 items passed, 10860 s
    lvs top/yeovil_tsu pass compared 283532 instances, 91450 nets and 126 ports
    drc deck pass ran 862 KLayout rules

The kit's memories are black boxes in both, and sign-off notes that density was not checked. The
stricter antenna deck that ``signoff help closing`` describes for the memories' inputs was not
run.
