cts-03: memory clock lead against deep macro inputs
===================================================

The tree on place-06 (commit 62ee97f with the repair bound of the following commit), with the
memory clock chains aimed at a lead of 0.5 ns at the fast corner ahead of the earliest register
beside each macro. The run is ``make cts`` followed by ``make route``, which was stopped after
global routing. Its logs and databases are not committed.

::

    repair_timing ... -setup -max_iterations 300
           0* | ... |   -1.912 |    -1207.9 |     -568.7 |   2108 | g_bank\[2\].u_bank.u_dependency.u_macro/B_MEN
        final | ... |   -1.158 |     -518.3 |      -33.0 |    310 | g_bank\[2\].u_bank.u_dependency.u_macro/B_MEN
    clock slow: 9551 registers, insertion 3.131 to 3.737 ns, mean 3.461, skew 0.606
    clock fast: 9551 registers, insertion 1.613 to 1.937 ns, mean 1.707, skew 0.324
    memory clock lead, least: slow 0.928 ns, fast 0.478 ns

Before repair, 2,108 endpoints failed setup. The worst were the memories' enables and addresses
(``B_MEN`` of the C memories, ``A_MEN`` of the S memories) and the enables of the ready queue's and
parked lists' clock gates. The memory inputs come through 25 to 30 levels of logic from the
crossbar's capture registers and the list-job queues, which lie far from the macro, while the lead
is taken against the earliest register beside the macro. On the placed database with ideal clocks
their slack was -0.02 to +1.3 ns (g_bank[1] ``B_MEN`` -0.023 ns), so the lead of about 1 ns at the
slow corner, together with up to 0.6 ns of skew, put them 1 to 1.9 ns short. The chain of bank 2's C
memory was rebuilt once and found no tap early enough, and ended with a lead of 2.1 ns at the slow
corner.

The iteration bound was not honoured, and the repair ran 2,199 iterations in about 25 minutes, to
WNS -1.158 ns, TNS -33.0 ns over 310 endpoints. Hold repair added 723 buffers in the functional
mode, and the shift mode then had -3.408 ns and -246.8 ns of hold, mended by 291 buffers to
+0.050 ns.

Global routing of this database reached zero overflow after 22 of 30 extra iterations, with
11.48 m of wire and 33.7% of Metal2, 43.7% of Metal3, 19.5% of Metal4 and 29.7% of Metal5 in use.
Routing was stopped there, since cts-04 replaced the lead by slack-balanced memory clocks.

==================================  ===========  ===========
Slow corner after the tree          cts-02       cts-03
==================================  ===========  ===========
WNS (ns)                            -1.005       -1.158
TNS (ns)                            -20.7        -33.0
Failing endpoints after repair      n/a          310
Hold, fast, functional (ns)         +0.052       +0.040
Skew slow / fast (ns)               0.786/0.483  0.606/0.324
Least memory lead slow / fast (ns)  1.361/0.655  0.928/0.478
==================================  ===========  ===========
