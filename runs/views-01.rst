views-01: route-08's hand-off views, written again and read back
=================================================================

views-01 writes the hand-off views of route-08's layout with the rule of commit a384620 and reads
them back with ``make views-readback`` (commit 4620edd). The layout is route-08's timing ECO
(variant ``eco``), the database that route-08's views and sign-off read. Its ``6_final`` database,
DEF, netlist, SDC, SPEF and GDS were copied into the ``final`` results folder of a build folder of
its own. The views' recipe then ran alone (``make -o .../final/6_final.gds build/views/yeovil_tsu.lef``
with ``NUM_CORES=3``), since ``make views`` would have built the flow again. It took 11 minutes: 2.5
for each mode's SDC session and 1.5 for each corner's abstract session.

Cause
-----

Read back against the flat netlist, route-08's own views were up to 0.299 ns off at the slow corner
and 0.161 ns at the fast corner::

    FAIL cmp_data[10] setup: slack 10.625 ns in the abstract, 10.451 flat, +0.175 against 0.02
    FAIL cmp_data[10] hold: slack -2.036 ns in the abstract, -1.863 flat, -0.173 against 0.02
    views readback slow: failed, 199 items (tolerance 0.02 ns)
    views readback fast: failed, 188 items (tolerance 0.02 ns)

Two inputs of the abstract step caused this. The step timed ``6_final.spef``, the flow's extraction
at typical capacitance, for both corners. Sign-off scales that capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The step also read the functional SDC with its driving cells, and
the ``sg13g2_buf_4`` on ``clk`` and ``ring_clk`` delays the clock into every arc of the model, by
0.26 ns at the slow corner at ``cmp_ready``. With the drivers left out but the typical SPEF kept, a
trial session by hand was still 0.154 ns off at the slow corner.

Fix
---

The views now include a SPEF at each corner. Each is the flow's extraction with sign-off's
capacitance scale written into its ``C_UNIT``. On route-08's kept sign-off output, sign-off's
``slow_1p08V_125C.spef`` and the flow's ``6_final.spef`` differ only in that line and the date.
Each corner's Liberty view is written from its own SPEF and from the functional SDC view without
its driving cells. The abstract step runs in a flow variant of its own (``views_slow``,
``views_fast``) whose folder links the final database and that corner's SPEF. The SDC of each mode
is written by ``write_sdc`` in a session on the final database, with both SPEFs read first.

Read back, the new views meet a tolerance of 0.02 ns at every port at both corners. The differences
are the abstract's slack less the flat slack, worst of each group, in ns:

==========  =====  ==============  ==============  ==============  ==============
Group       Ports  Slow, before    Slow, after     Fast, before    Fast, after
                   setup / hold    setup / hold    setup / hold    setup / hold
==========  =====  ==============  ==============  ==============  ==============
cmp\_       34     +0.299 -0.289   -0.001 +0.001   -0.147 +0.143   -0.001 +0.001
dsp\_       50     +0.291 -0.191   -0.004 +0.000   -0.160 +0.155   -0.002 +0.000
ring_in\_   9      +0.194 -0.187   -0.001 +0.001   -0.030 -0.023   -0.001 +0.001
ring_out\_  9      -0.112 +0.129   -0.000 +0.014   -0.096 +0.093   -0.000 +0.003
scan\_      17     +0.274 -0.271   -0.008 +0.007   -0.161 +0.154   -0.003 +0.002
other       3      +0.109 +0.000   -0.001 +0.000   +0.041 +0.000   -0.001 +0.000
==========  =====  ==============  ==============  ==============  ==============

The worst difference left is 0.014 ns of hold at ``ring_out_data[0]`` at the slow corner, where the
abstract is the more optimistic. The tolerance of 0.02 ns in the Makefile is that figure rounded up.
17 of the 32 ``cmp_data`` bits carry no path on either side, since bits [31:15] are reserved and
ignored. ``test_mode`` and ``scan_en`` are held by case analysis.

The read-back
-------------

``scripts/views_readback.py`` builds a top whose ports are the block's pins, reads the LEF and one
corner's Liberty into a fresh OpenROAD session around it, and times the block's netlist with that
corner's SPEF in OpenSTA. Both sides take the block's functional constraints with zero delay at
every port on its own clock, and without drivers, loads, derating or uncertainty, which the model
does not carry. Three findings shaped it.

- The model cannot carry a bound that ignores clock latency. Its arcs count from the clock pin, so
  the abstract read the resets' 8.695 ns bound with the insertion delay added (``rst_n`` +2.637 ns,
  ``ring_rst_n`` +0.933 ns, and ``scan_in[0]``, whose chain starts in the ring station, +1.150 ns).
  Both sides therefore time those paths without the bound, and the chip takes the bounds from the
  block's SDC.
- The flat side times the block's netlist alone. Timed inside the top with ``read_spef -path``,
  OpenSTA dropped the wire between each port and its first cell: the path to ``cmp_ready`` lost
  0.145 ns and 10 fF, and the clock reached ``u_intake.cmp_ready`` 0.158 ns early.
- The netlist view leaves out the 533 antenna diodes, which the flow writes as physical cells only.
  Their nodes in the SPEF are not found, and 35 drivers read as partly annotated. The effect lies
  within the differences above.

The LEF holds everything that the views need, so no setting or hook was changed for it. The check
reads it through OpenROAD's database. Its 124 signal pins match the Liberty views by name and
direction, and each lies on Metal2 or Metal3 at the block's edge. Obstructions cover the whole
block on Metal1 to Metal5 and TopMetal1, and each rail has six TopMetal1 taps::

    lef supply VDD: 3 south and 3 north TopMetal1 taps, 8 um wide, at x 772.48 1924.48 2948.48 um
    lef supply VSS: 3 south and 3 north TopMetal1 taps, 8 um wide, at x 740.48 1892.48 2916.48 um
    route: 124 nets from the top's edge to the block's pins, 0 unrouted, 0 markers

The obstructions cover the pins as well. The routing of every pin from the top's edge, with the
block on the flow's track grid, shows that the router reaches them all the same. The Liberty views
list ``VDD`` and ``VSS`` as plain input pins without arcs.

Port timing of the abstract
---------------------------

Worst figure of each group, with the clock ideal at the block's clock pins and no uncertainty, in
ns. Setup is the latest input arrival after the clock edge at the pin, hold the earliest input
change after it:

==========  ================  ==============  ===================  ===================
Group       Input setup       Input hold      Clock-to-output max  Clock-to-output min
            slow / fast       slow / fast     slow / fast          slow / fast
==========  ================  ==============  ===================  ===================
cmp\_       9.277 / 9.195     2.208 / 1.015   3.890 / 1.692        3.788 / 1.660
dsp\_       7.935 / 8.582     1.621 / 0.800   4.259 / 1.846        3.425 / 1.524
ring_in\_   48.176 / 49.331   0.399 / 0.182   \-                   \-
ring_out\_  \-                \-              2.254 / 0.877        1.541 / 0.646
==========  ================  ==============  ===================  ===================

Clock insertion
---------------

Route-08's sign-off report (``report.json`` of its kept output) gives the registers' mean clock
arrival, from which the block's port budgets count::

    clock_arrival_clk_func_slow_1p08V_125C_ns        2.957
    clock_arrival_clk_func_fast_1p32V_m40C_ns        1.299
    clock_arrival_ring_clk_func_slow_1p08V_125C_ns   1.098
    clock_arrival_ring_clk_func_fast_1p32V_m40C_ns   0.461

The Liberty views give the clock tree's insertion over every sink, the memories' clock pins
included (rising edge, ns)::

    clk       slow min 1.956 max 3.795    fast min 0.857 max 1.749
    ring_clk  slow min 0.890 max 1.164    fast min 0.394 max 0.508

Supply taps
-----------

``make grid-load-map`` on route-08's kept sign-off output (``SIGNOFF_OUT`` at that folder, the same
database) gives each tap's current at 1.25 times the heaviest load's::

    135.3 mW, 140.9 mA a rail at 1.25 times and 1.2 V
    placed taps at 0.20 0.55 0.85
      north 0.20: 20.0 mA, TopMetal1 2.7 um, Metal5 band 10.0 um each way, 29 TopVia1 cuts
      south 0.20: 23.2 mA, TopMetal1 3.1 um, Metal5 band 11.6 um each way, 33 TopVia1 cuts
      north 0.55: 21.4 mA, TopMetal1 2.8 um, Metal5 band 10.7 um each way, 31 TopVia1 cuts
      south 0.55: 22.6 mA, TopMetal1 3.0 um, Metal5 band 11.3 um each way, 32 TopVia1 cuts
      north 0.85: 29.0 mA, TopMetal1 3.9 um, Metal5 band 14.5 um each way, 41 TopVia1 cuts
      south 0.85: 24.8 mA, TopMetal1 3.3 um, Metal5 band 12.4 um each way, 35 TopVia1 cuts

Not checked
-----------

The full ``make views`` was not run, and route-08's ``final`` variant, whose clk net was left open,
was not used. The SDC views of the shift and memory-test modes were written but are not read back,
since the Liberty views model the functional mode alone. The GDS and netlist views are copies of the
final stage's files and were not read back either. The bad case ``tests/cases/views_bad``, a model
of a four-cell block with the setup arc of ``cmp_valid`` moved by 0.1 ns, fails the check at that
port alone, and the same model without the shift passes.
