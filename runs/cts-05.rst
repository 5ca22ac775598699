cts-05: the clock tree's structure, probed on route-08's placement
==================================================================

route-08 reads a register clock arrival spread of 1.352 ns at the slow corner after routing, and its
worst setup path ends at a register behind one of the ready queue's clock gates, clocked 0.62 ns
before the register that launches into it. The tree was the stock builder's with buffers every
100 um, patched afterwards by far-sink chains, port-sink moves and delay chains ahead of the early
clock gates. These probes build the tree alone on route-08's placed database (``3_place.odb``,
copied into a folder of their own) and read it on placement estimates, before any patch step, so
that each setting is judged by itself. Each probe ran the tree step of the flow
(``clock_prepare.tcl``, ``clock_tree_synthesis``, legalization) on 1 or 2 threads and then timed the
functional constraints. The figures are the registers' clock arrivals at the pins, midway between
early and late, as sign-off's arrival helpers give them.

Tree settings
-------------

The tree builder splits the sinks into the 320 clock gates of the ready queue, which it treats as
macro sinks with the insertion delay of their own branches, and 4,911 ungated registers, and it
balances the two trees at the root with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 320 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4911 sinks.
    [INFO CTS-0036]  inserted 90 delay buffers

The gated registers (4,640) came 0.09 ns before the ungated ones on average with route-08's
settings, not the 0.8 ns that the delay chains of ``flow/cts_repair.tcl`` were written for, and
those chains counted 0.12 ns a stage where about 0.09 ns is likely. Wider buffer spacing cut the
insertion delay by a quarter, and level balancing (``-balance_levels``) kept the gated branches
level with the rest:

=========================================  =========  ============  ===========  ==========  =======
Slow corner, placement estimates           Mean (ns)  Spread (ns)   1% to 99%    Gated -     Buffers
                                                                    (ns)         ungated
=========================================  =========  ============  ===========  ==========  =======
100 um (route-08's settings, no patches)   3.182      0.992         0.483        -0.086      3,340
250 um, level balancing                    2.429      0.795         0.341        -0.049      2,964
300 um, level balancing                    2.362      0.732         0.317        -0.058      2,990
route-08 after its patch steps             3.123      1.728         not read     not read    not read
=========================================  =========  ============  ===========  ==========  =======

At the fast corner the spread fell from 0.705 to 0.602 ns with 300 um. ``-obstruction_aware``
changed nothing at 250 um. The flow takes 300 um with level balancing.

The late leaves
---------------

With 300 um, 1,571 leaf buffers drive the registers. Their mean arrivals lie within 0.15 ns before
and 0.10 ns after the median (2.365 ns) for all but 50 of them, and about 15 come 0.45 to 0.6 ns
late. Those are the capture and write-data registers in the channels between the east memory
column's macros (``g_bank[0].u_bank.c_write_data``, ``u_xbar.capture``), which the tree reaches
through long branches around the macros. Their leaf wires are short (under 80 um), so the delay is
in the branch, not in the leaf.

``flow/hooks/clock_balance.tcl`` feeds such a leaf anew by a chain from an earlier tree net, as the
memory clocks are fed, and gives an early leaf delay buffers beside it. Four versions were probed:

==============================================================  ===========  ============  =======
Leaf balance on the 300 um tree, slow corner                    Spread (ns)  Median moved  Buffers
==============================================================  ===========  ============  =======
chains for every leaf 0.1 ns late, median taken again each      0.558        +0.145        4,206
round
the same with the first median kept                             1.461        +0.146        diverged
chains only for leaves 0.25 ns late, median taken again         0.521        +0.029        3,364
the same, with far sinks on chains of their own                 0.536        +0.026        3,440
==============================================================  ===========  ============  =======

Every chain loads the tree above its tap. With 48 chains and no legalization, the median moved
0.043 ns later and the nets of the register tree's second and fourth levels 0.015 and 0.026 ns
later, while 65 leaves given delay buffers moved nothing. With the first median kept as the aim,
that shift pushed more leaves past the threshold in each round, and the third round built 291
chains. The chains also missed their aim by up to 0.4 ns in both directions, since each stage is
counted at 0.06 ns at the fast corner whatever its wire. The flow therefore builds chains only for
leaves more than 0.25 ns late and takes the median again each round. The first tap of every chain
stands at the tap, so that the tap net carries no long wire.

Far sinks
---------

Without the far-sink step, the worst register clock slew was 0.364 ns at the slow corner
(``u_intake.arrival_task[10]``, a port register far from every cluster). The balance step gives
each register more than 450 um of wire from its driver a chain of its own, aimed at the median
(21 pins), and one behind a clock gate buffers along its wire on the gate's own branch (10 pins in
the version probed last). The worst register clock slew is then 0.271 ns at the slow corner
(``g_bank[3].u_bank.d_read_word[27]``); sign-off's limit of 150 ps applies at the typical corner,
which this probe does not load.

Not checked
-----------

Every figure here rests on placement estimates of the clock wires. The spread after routing is the
one that counts (route-08 read 1.352 ns routed against its tree step's 1.728 by estimate), and the
memory clock chains, the timing repair and the hold repair were not run in these probes.
