cts-07: the tree step with the memory port fixes
================================================

cts-07 runs the tree step of commit b6ccb4f on route-08's placed database in the same way as cts-06,
beside it on 4 threads. The register tree and the leaf balance are those of cts-06. The memory
chains differ: a write port gives up lead where its inputs miss setup, a read port stays within
1.5 ns of the other port's clock at the slow corner, and no new chain is built once a port's chain
starts at the earliest tap within reach.

The I memories' write ports moved later by what their inputs missed, and the worst endpoint of the
setup repair was no longer a memory input::

    [INFO FLW-0937] g_bank\[1\].u_bank.u_instance.u_macro port A: setup -1.059 ns in, 0.575 ns out, clock moved 0.817 ns
    final |       4 |     485 |      147 |      0 |   115 |    +0.1% |   -0.497 |     -226.7 |      -18.6 |    373 | u_ready_queue.u_parked.list_nonempty\[221\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 344 hold buffers.
    worst slack max -1.194
    u_ready_queue.u_parked.g_head[221].u_head_gate.u_gate/GATE (sg13g2_slgcp_1)    9.51   10.70   -1.19 (VIOLATED)
    memory clock lead, least: slow -0.307 ns, fast -0.147 ns; write ports: slow -0.049 ns, fast 0.050 ns

The output slack printed for a write port is the figure that the move is computed from, not a
timed output. No read port reached the 1.5 ns cap: the largest distance between the two ports of a
memory is 1.043 ns at the slow corner.

================================================  ================  ================  ================
After the tree step, slow corner                  route-08          cts-06            cts-07
================================================  ================  ================  ================
Register arrival spread (ns)                      1.728             0.514             0.510
Setup repair end, data paths (ns)                 -0.591            -0.515            -0.497
Endpoints left by the setup repair                961               514               373
Worst setup, clock gate enables included (ns)     -1.056            -0.926            -1.194
Setup TNS (ns)                                    -228.7            -95.6             -90.7
Hold buffers, functional and shift mode           866               365               351
Least memory clock lead, fast (ns)                -0.327            -0.358            -0.147
Least write-port lead, fast (ns)                  not read          +0.106            +0.050
================================================  ================  ================  ================

The memory fixes took 0.2 ns from the worst memory lead and removed the memory inputs from the
setup repair's worst endpoints. The clock gates' enables are the worst endpoints of both runs, and
their figure moves by 0.27 ns between two runs of the same register tree, so it is set by the
repair's choices on the enable paths rather than by the memory chains. These figures rest on
placement estimates. cts-07's database was not taken to global routing.
