cts-04: slack-balanced memory clocks and delayed clock-gate branches
====================================================================

The tree on place-06 with the memory clocks balanced by setup slack (commit "Balance each memory
clock by the setup slack of its inputs and outputs") and the repair stage of its own with delays
ahead of early clock gates (``flow/cts_repair.tcl``). The tree was built by ``clock_finish.tcl`` in
a second work folder and saved before any repair; the repair and shift-mode hold stages then ran on
it in ``build/flow`` (``make cts``).

After the lead rounds, each memory clock moved by half the difference between its input and
output setup slack. The first round moved every clock later, by 0.68 to 1.79 ns at the slow
corner, and the next two rounds trimmed them by up to 0.39 ns::

    [INFO FLW-0937] g_bank\[0\].u_bank.u_dependency.u_macro: setup -1.268 ns in, 1.279 ns out, clock moved 1.274 ns
    [INFO FLW-0937] g_bank\[0\].u_bank.u_dependency.u_macro: setup 0.318 ns in, -0.042 ns out, clock moved -0.180 ns
    [INFO FLW-0937] g_bank\[1\].u_bank.u_dependency.u_macro: setup -0.425 ns in, 0.169 ns out, clock moved 0.297 ns

The tree still left 1,922 endpoints failing, at -1.469 ns. They were the enables of the 320 clock
gates of the ready queue and its parked lists, and the registers behind those gates, whose clocks
arrived about 0.8 ns before the rest: the tree builder had built the gated branches on a shorter
tree (``clkbuf_0_clk``) than the ungated registers (``clkbuf_0_clk_regs``). A chain of buffers ahead
of each early gate brought its registers to the mean arrival, and setup repair then ran with the
gate enables set aside::

    [INFO FLW-0950] clock gates: 320, 120 delay buffers, gated registers from -0.057 to 0.288 ns about the mean arrival 3.387 ns at the slow corner
           0* | ... |   -0.833 |     -318.6 |     -222.1 |   1388 | u_ready_queue.u_parked.list_nonempty\[191\]$_SDFFE...
        final | ... |    0.019 |     -128.4 |        0.0 |      6 | u_ready_queue.order\[275\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1033 hold buffers.
    worst slack max -0.293
    tns max -0.6
    worst slack min 0.050

With the gate enables back in the constraints, setup is -0.293 ns (the parked lists' read link) and
-0.6 ns in total. Hold repair at the fast corner took 1,033 buffers, most on the macro inputs that
the later memory clocks left short (-0.777 ns at a C memory's ``A_DIN`` before repair). The shift
mode's hold repair followed in its own stage and took 293 buffers, from -3.427 ns and -248.9 ns of
TNS to +0.050 ns.

==================================  ===========  ===========
Slow corner after the tree          cts-03       cts-04
==================================  ===========  ===========
Failing endpoints before repair     2,108        1,922
WNS (ns)                            -1.158       -0.293
TNS (ns)                            -33.0        -0.6
Hold, fast, functional (ns)         +0.040       +0.050
Skew slow / fast (ns)               0.606/0.324  0.485/0.325
Insertion mean slow / fast (ns)     3.461/1.707  3.417/1.678
Memory clock lead, slow (ns)        0.93 to 2.1  -0.77 to 0.43
Utilization                         n/a          56%
==================================  ===========  ===========

The lead of 0.35 ns at the fast corner that the design review asked for is given up: the memory
clocks now stand between 0.324 ns after and 0.202 ns ahead of their registers at the fast corner,
and hold at the macro inputs is met by the buffers instead.
