cts-06: the reworked tree step on route-08's placement
======================================================

cts-06 runs the flow's whole tree step of commit 28d5130 (the tree, the far-sink and leaf balance,
the memory port chains, the ring clock chain, the trunk rule, the timing and hold repair, and the
shift-mode hold repair) on route-08's placed database, copied into a folder of its own, by the
flow's own make targets on 4 threads. It is judged on placement estimates against route-08's tree
step, which ran the same placement through the old tree and its patch steps. Commit b6ccb4f came
while it ran: its clock report (the ports' leads, write or read, and the skew between the two
ports) is the one whose lines are quoted below, but its changes to the memory chains (a write port
gives up lead where its inputs miss setup, a read port stays within 1.5 ns of the other port, no
new chain once the earliest tap is taken) did not run here. cts-07 runs them.

The tree step
-------------

The tree took 40 s and the hook after it (balance, memory chains, ring clock, trunk rule) 900 s::

    [INFO CTS-0036]  inserted 44 delay buffers
    [INFO FLW-0974] far clock sinks: 21 register pins over 450.0 um from their driver given chains
    [INFO FLW-0970] leaf balance round 1: median 2.367 ns at the slow corner, 21 late leaves fed anew, 69 leaves given or relieved of delay buffers, 6 late leaves behind clock gates left
    [INFO FLW-0970] leaf balance round 3: median 2.391 ns at the slow corner, 10 late leaves fed anew, 16 leaves given or relieved of delay buffers, 7 late leaves behind clock gates left
    [INFO FLW-0971] leaf balance: registers from 2.284 to 2.820 ns at the slow corner, median 2.391 ns, 21 leaves on chains, 185 delay buffers

The memory ports' chains then moved the register arrivals a little. Every chain of a far memory
fell back to the earliest tap within reach, so the write ports' leads are what the tree allows:

    memory clock g_bank\[2\].u_bank.u_instance.u_macro port A (write) slow: memory 1.343 ns, registers 2.411 to 2.446 ns, lead 1.068 ns
    memory clock g_bank\[3\].u_bank.u_dependency.u_macro port A (write) slow: memory 2.059 ns, registers 2.274 to 2.610 ns, lead 0.215 ns
    memory clock g_bank\[3\].u_bank.u_dependency.u_macro: port B 0.757 ns after port A at the slow corner
    memory clock lead, least: slow -0.694 ns, fast -0.358 ns; write ports: slow 0.215 ns, fast 0.106 ns

The C memories' read ports come 0.76 to 1.19 ns after their write ports at the slow corner, where
route-08 fed both ports from one chain.

The repairs
-----------

The setup repair, with the clock gates' enables set aside, found 1,854 failing endpoints (route-08:
2,032) and ended at -0.515 ns with 514 left (route-08: -0.591 ns and 961), in 2,781 s (route-08:
1,887 s). Its worst endpoint to the end was an I memory's write data input
(``g_bank[1].u_bank.u_instance.u_macro/A_DIN[0]``), whose port leads its registers by 1.03 ns at the
slow corner: the I memories' write data comes through the decrement logic, not from a register
beside the macro, so that lead is taken from the path. Commit b6ccb4f lets a write port give up its
lead by what its inputs miss. The hold repair then added 357 buffers (route-08: 863) and the
shift-mode hold repair 8 (route-08: 3)::

    final |      51 |     562 |      151 |      0 |   116 |    +0.1% |   -0.515 |     -207.1 |      -25.6 |    514 | g_bank\[1\].u_bank.u_instance.u_macro/A_DIN[0]
    [INFO RSZ-0032] Inserted 357 hold buffers.
    worst slack max -0.926
    tns max -95.6
    u_ready_queue.u_parked.g_head[157].u_head_gate.u_gate/GATE (sg13g2_slgcp_1)    9.43   10.36   -0.93 (VIOLATED)

The worst slack after the step is a clock gate's enable. The delay chains that the old flow put
ahead of the gates' clock pins also gave their enables more time, and without them an enable
arrives against a gate clock that comes one branch delay before the gate's registers. The enables
are repaired after global routing with every other endpoint. They stay the largest setup question
of this tree.

=====================================  ================  ================
After the tree step, slow corner       route-08          cts-06
=====================================  ================  ================
Insertion, registers (ns)              2.922 to 4.650    2.205 to 2.719
Mean insertion (ns)                    3.123             2.365
Register arrival spread (ns)           1.728             0.514
Spread at the fast corner (ns)         0.998             0.416
Worst setup, all endpoints (ns)        -1.056            -0.926
Setup TNS (ns)                         -228.7            -95.6
Hold buffers after the tree            863               357
Least memory clock lead, fast (ns)     -0.327            -0.358
Design area (um2)                      3,609,343         3,588,744
=====================================  ================  ================

Not checked
-----------

The figures rest on placement estimates. The global route of this tree step was started after it
(its record follows when it ends); the spread on routed wires, which the aim of 0.40 ns is set
against, has not been measured. The gated far sinks' buffered branches and the clock slew at the
typical corner were not read.
