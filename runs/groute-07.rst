groute-07: the worst paths of groute-06, and the leaf balance on global-route parasitics
=========================================================================================

groute-07 reads the worst paths at the end of groute-06's global-route step, traces their clocks,
and runs the leaf balance of ``flow/hooks/clock_balance.tcl`` a second time on the global routes'
parasitics. All sessions start from databases of cts-06's tree (``grt_only.odb``: pin access and
global routing of cts-06, before the hook; ``5_1_grt.odb``: groute-06's end), on 1 to 3 threads
beside route-09, in their own folder outside the top-level make. Figures are at the slow corner.

The worst paths of groute-06
----------------------------

At the end of groute-06, 535 ``clk`` endpoints miss setup. 404 of them launch from four leaf
buffers: ``clkbuf_leaf_750`` (166 endpoints), ``573`` (149), ``306`` (57) and ``684`` (32). The
worst path, ``u_xbar.capture[158]`` to a scan-replaced register of the synthesized crossbar logic
(``_217357_/D``, -0.882 ns), has 7.72 ns of data delay against a cycle of 8.695 ns; its launch clock
arrives at 3.826 ns and its capture clock at 2.391 ns::

     6    0.530    0.064    0.183    2.435 ^ clkbuf_7_84__f_clk_regs/X (sg13g2_buf_16)
     6    0.040    0.102    1.388    3.823 ^ clkbuf_leaf_573_clk_regs/X (sg13g2_buf_16)

The net between those two buffers, ``clknet_7_84__leaf_clk_regs``, feeds leaves in two east
channels at once: three at y = 293 to 312 um between the crossbar's memory 3 and bank 3's
dependency memory, two at y = 815 to 833 um between the crossbar's memory 2 and bank 2's dependency
memory, from a driver at (2,621, 542) beside the column. Its half perimeter is 973 um; its global
route is 2,282 um and carries 0.53 pF, and the wire alone delays the far leaves by 0.88 ns. Of the
3,259 clock nets, 10 have more than 0.1 ns of wire delay and 2 more than 0.2 ns; the second,
``clknet_7_8__leaf_clk_regs`` (742 um half perimeter, routed 1,555 um, 0.26 ns), feeds leaf 750 in
the west column's bank 3 channel, whose registers launch the paths into the ready queue's order
matrix (``g_bank[3].u_bank.d_read_word[31]`` to ``u_ready_queue.order[106]``, -0.742 ns). The
balance of the tree stage works on placement estimates and does not see such a route.

Of the other failing endpoints, 122 are paths inside the ready queue (worst -0.393 ns), and the
clock gate enables of the parked-priority heads miss by up to 0.27 ns: a gate's clock pin arrives
about 0.7 ns before the registers that launch into its enable (gate clock pins 1.79 ns on average,
register median 2.47 ns).

The balance on the routes
-------------------------

The balance now takes a stage: on the tree (as before) or on the routes (``::balance_stage
route``), where each round opens the incremental route before its edits and closes it after
legalization, the delay buffers that the tree stage gave a leaf are found again by name, a fourth
round is run, and a clock gate whose leaves all come early gets its delay at its own clock pin, by
its least early leaf.

===========================================  ==============  ===============  ===============
On grt_only.odb, after the balance           before          leaves only      gates first
===========================================  ==============  ===============  ===============
Register spread (ns), slow                   1.456           0.584            0.641
Registers within (p1 to p99, ns), slow       0.461           0.309            0.275
Register spread (ns), fast                   1.042           0.356            0.443
Median register arrival (ns), slow           2.471           2.543            2.543
Gate clock pins, mean (ns), slow             1.793           not read         1.917
Delay buffers at gates                       0               0                294
Delay buffers at leaves added                0               1,084            264
Chain buffers of the routes' balance         0               155              150
===========================================  ==============  ===============  ===============

"Leaves only" is the balance without the gate delays, "gates first" with them. The late tail
left is the gated far sinks of the ready queue's final and dispatched flags (``clkbuf_far_*``,
up to 3.07 ns), which the balance leaves on their gates' branches, and a few east-channel leaves
whose chains end later than their estimate (up to 2.99 ns).

The hook's repairs after the balance
------------------------------------

The hook's repairs (``flow/hooks/routed_checks.tcl`` of commit 8810c22) ran on the "leaves only"
database in a session of their own, on 3 threads beside route-09:

=========================================  ================  ================
At global route                            groute-06         balance, leaves
=========================================  ================  ================
Setup repair start (ns)                    -2.207            -1.891
Setup repair end, WNS / TNS (ns)           -0.785 / -118.0   -0.606 / -41.0
After hold repair and legalization (ns)    -0.882 / -132.0   -0.912 / -61.8
After the antenna repair (ns)              -0.882 / -133.1   -1.043 / -70.3
Hold after the hook (ns)                   +0.047            -0.030
Setup repair time (s)                      2,334 (6 thr.)    5,119 (3 thr.)
Register spread at the end (ns), slow      1.460             0.572
Register spread at the end (ns), fast      not read          0.352
=========================================  ================  ================

The balance took the setup repair's end from -0.785 to -0.606 ns and its TNS from -118.0 to
-41.0 ns. The incremental routes after the hold repair and after the antenna repair gave back
0.44 ns of worst slack, more than groute-06's 0.1 ns. The worst path at the end,
``u_ready_queue.u_parked.stage_valid`` to ``u_ready_queue.u_parked.read_link_q[5]`` (-1.043 ns),
has a clock skew of 0.27 ns and 9.04 ns of data delay, with weak cells on long nets
(``_135754_``, a ``sg13g2_nand4_1``, 1.125 ns with a slew of 1.134 ns): the same kind of rerouted
net that groute-04 found. One hold endpoint, a scan data input of ``g_bank[2].u_bank.c_read_word[15]``,
is left at -0.030 ns, against the hold margin of 0.05 ns.

The balance inside the hook
---------------------------

Run inside the hook's session, after its global route, the balance's edits stopped the repair that
came next at once with EST-0104 (inconsistent parasitics state): the load repair when the balance
ran first, and the setup repair when it ran after the load repair. Short sessions on
``grt_only.odb`` showed the cause: one delay buffer added by odb with the incremental route around
it, then the setup repair, stops with EST-0104; so does the same with a full global route after
the edit; estimating the parasitics on the placement and then on the routes again before the
repair clears it, and the repair then runs. The hook now runs the balance after its load repair and estimates on
the placement once after it.

That hook ran whole on ``grt_only.odb`` in one session (``grt_hook4``, 3 threads beside route-09):
no EST-0104; the balance fed 19 leaves by chains; the setup repair (5,259 s) ended at -0.589 ns and
-45.6 ns of TNS; the hold repair left -0.023 ns at a scan data input of
``u_ready_queue.g_entry[24].final_q``; after the hook, -0.917 ns, -87.6 ns of TNS and hold
-0.019 ns, against groute-06's -0.882, -133.1 and +0.047; register spread 0.641 ns slow and
0.444 ns fast on the routes (groute-06: 1.460 slow).

Not checked
-----------

The worst paths at the end of ``grt_hook4`` were not read. None of these databases has been
routed, so the routed spread, the slack after detailed routing and sign-off of the balanced tree
are not known. The cause of the 0.44 ns given back by the incremental routes after the repairs
is not fixed. The gated far sinks and the chains that end late are not mended.
