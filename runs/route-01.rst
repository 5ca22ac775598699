route-01: first routing of the current RTL
==========================================

``make finish`` on the cts-04 database (commit 1e7a553 and the scan-port constraints after it). The
run was stopped in the third pass of detailed routing, to give the machine to a CI run, so there is
no routed database, GDS or sign-off run of it yet.

Global routing
--------------

::

    [INFO GRT-0096] Final congestion report:
    Metal2          808080        270482           33.47%             0 /  0 /  0
    Metal3         1043482        452689           43.38%             0 /  0 /  0
    Metal4         1111400        217423           19.56%             0 /  0 /  0
    Metal5         1230650        365462           29.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 11449944 um
    [INFO GRT-0303] Global routing runtime = 00:12:46

Global routing needed 22 of its 30 extra iterations to clear overflow, as in cts-03, and ended with
none. The repair after it (``flow/hooks/routed_checks.tcl``) fixed slew and load on 89,000 nets,
then hold at the fast corner::

    [INFO RSZ-0046] Found 922 endpoints with hold violations.
        final |      13 |       2 |            0 |    +0.6% |  -0.650 |  -3.757 | u_ready_queue.u_parked.g_head[173].head_q[5]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO GRT-0015] Inserted 379 diodes.

Hold was +0.050 ns after the tree in both modes, and global-route parasitics left 922 endpoints
short (-1.599 ns and -129.5 ns of TNS), the worst at the scan input of a parked list's head register, behind one of the
clock gates that cts-04 delayed. The repair stopped at -0.650 ns and -3.757 ns of TNS at that
endpoint. The antenna repair put in 379 diodes. The hook did not report setup, which groute-02 reads on
this database (-6.510 ns).

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 61116.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 28220.

The first pass left 61,116 markers after 40 minutes and the second 28,220 after another 40 (cts-01, on an earlier and smaller netlist,
had 36,005 and reached zero in 39 minutes in all). The stitched scan chains add about 0.3 m to the
11.4 m of wire. Where the markers lie was not read in this run.

Open
----

- The remaining hold miss after global routing is to be mended by an ECO on the routed database.
- Detailed routing, fill, GDS, the final netlist and SPEF, and every layout, decks, power and IR
  check of ``signoff run`` are still to be run on this database.
