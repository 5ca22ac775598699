groute-05: cts-06's tree on global-route parasitics
===================================================

groute-05 takes cts-06's tree database (the reworked tree step on route-08's placement) through pin
access and global routing, on 3 threads in a session of its own, and reads the clock arrivals and
timing on global-route parasitics before any repair of the hook after global routing. It is the
check at global route that the tree step's estimate needs before routing.

The global route has no overflow and 10.06 m of wire (route-08: 10.08 m)::

    Total          4532838       1151461           25.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 10063036 um

On global-route parasitics the registers' arrivals spread far wider than the tree step's estimate
gave::

    probe slow all      n= 9552 min 2.194 p1 2.223 mean 2.446 p99 2.684 max 3.649 spread 1.456
    probe slow gated    n= 4640 min 2.194 p1 2.216 mean 2.360 p99 2.533 max 2.711 spread 0.517
    probe slow ungated  n= 4912 min 2.393 p1 2.438 mean 2.528 p99 2.736 max 3.649 spread 1.256
    probe fast all      n= 9552 min 1.041 p1 1.054 mean 1.174 p99 1.342 max 2.083 spread 1.042

The bulk is tight: 98% of the registers lie within 0.46 ns at the slow corner. The tail is a few
east-column channel leaves, ``clkbuf_leaf_571`` and ``clkbuf_leaf_573`` (bank 2's crossbar capture
and C write registers, 3.64 to 3.65 ns) and ``clkbuf_leaf_583`` to ``clkbuf_leaf_585`` (bank 3's,
2.97 to 3.17 ns)::

    probe tail 3.649 u_xbar.capture[226]$_DFF_P_/CLK at 2984,826 driver clkbuf_leaf_571_clk_regs 23 um, 9 sinks
    probe tail 3.170 g_bank[3].u_bank.c_write_data[21]$_SDFF_PN0_/CLK at 3051,323 driver clkbuf_leaf_583_clk_regs 18 um, 4 sinks

None of these leaves is on a chain of the leaf balance. Tracing ``clkbuf_leaf_571`` up the tree on
the same parasitics (a session that read the saved global route back) puts the delay in its own
output net, whose sinks lie within 57 um of it::

    trace   clkbuf_leaf_571_clk_regs   sg13g2_buf_16  at 2964, 832  out 2.335  in 2.216 ns
    trace   clkbuf_7_84__f_clk_regs    sg13g2_buf_16  at 2616, 541  out 2.216  in 2.077 ns
    trace   clkbuf_0_clk_regs          sg13g2_buf_16  at 1820,1089  out 1.076  in 0.946 ns

The leaf's input arrives at 2.216 ns, with the median of the rest, and its registers at 3.65 ns,
so 1.3 ns lies on a net of nine pins inside the channel between bank 2's memories. The global
router found no overflow, but routes such nets around the channel's full tracks, which the
placement estimate, a Steiner tree over the pins, does not see. ``clkbuf_leaf_583`` loses 0.35 ns
on its input wire from the same parent, 660 um away, and 0.3 ns on its own net. The gated registers
also come 0.17 ns before the ungated ones here, against 0.06 ns by estimate.

Timing on the same parasitics, before the hook's repairs, reads -2.337 ns and -2,901.6 ns of TNS
with hold at -0.706 ns (route-08's hook started its setup repair at -1.685 ns, after its load
repair).

=====================================  ================  ================
cts-06's tree, slow corner             tree step         global route
=====================================  ================  ================
Register arrival spread (ns)           0.514             1.456
1% to 99% (ns)                         not read          0.461
Mean insertion (ns)                    2.365             2.446
Gated less ungated, mean (ns)          -0.06             -0.17
=====================================  ================  ================

Outcome
-------

The tree's top levels and the level balancing hold at global route. The channel leaves do not:
their nets in the east channels take long detoured global routes, so their registers come up to
1.2 ns late on global-route parasitics. The leaf balance aims on placement estimates and cannot see
this. Two ways remain untried: aim the balance on global-route parasitics, in the hook after global
routing, and give the clock nets their routes ahead of the signal nets in the channels (a routing
layer range or priority of their own). route-08's tree read 1.620 ns of spread at the end of its
hook and 1.352 ns once routed, so the routed figure of this tree may come out below the 1.456 ns
read here, but it has not been measured.
