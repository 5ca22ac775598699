place-07: bank fences against the detours over the memory rows
================================================================

Global routing of the place-06 database detours many nets by more than half a millimetre. This run
measures where the detours come from and tries region fences that keep each bank's logic in the
channel that its memories face. Both databases were routed globally in a session of their own with
the flow's layer adjustments (``flow/hooks/fastroute.tcl``), ``pin_access`` and ``global_route
-congestion_iterations 30``, then timed at the slow corner with ideal clocks, first on placement
and then on global-route parasitics. Synthesis and floorplan are those of place-06, and the fenced
run repeats only the placement stages, on commit 2739838 with two hooks that are not kept in the
flow. Logs and databases are not committed.

Cause
-----

The congestion report of the fifth iteration places the overflow on the vertical layers over the
D and S memories of banks 1 and 2, the two rows that face the central channel. Metal2 and Metal4
are blocked there, so every net that the first pass routes straight across a 784 um memory is
pushed sideways to the nearest gap in the later iterations. That is where the long detours come
from::

    place-06, congestion at iteration 5
    vertical over bank 2's row       5,098 edges
    vertical over bank 1's row       2,737 edges
    vertical elsewhere                 720 edges
    [INFO GRT-0102] Start extra iteration 17/30
    [INFO GRT-0018] Total wirelength: 10279792 um

A twelfth of the overflow lies in the gaps and almost none in the channels, so the number of nets
that cross a row and their position along it set the detours. Without fences, 60% of bank 0's registers and 71% of
bank 1's sit in the central channel, 220 um or more from the memories that they read.

Fences
------

The fence hook ran before the first global placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``).
It found the memories with ``isBlock``, grouped them into rows by their extent in y and took each
channel between the faces of two facing rows, across the whole core, with the notches in front of
the shorter D and S memories. Banks 0 and 1 and the crossbar's memories 0 and 1 go to channel A,
banks 2 and 3 and memories 2 and 3 to channel B.

Flat synthesis names only the registers, so the registers under ``g_bank[N].`` and
``u_xbar.g_memory[N].`` seed the membership, and every other named register and the ports seed the
rest of the design. A combinational cell joins a channel when every labelled neighbour on a net of
up to 24 pins belongs to it. This settled after 10 rounds, and 1,068 cells that touch two units
stay free.

============  ======  ==========  =============  ===========
Channel       Cells   Area (um2)  Fenced rows    Utilization
============  ======  ==========  =============  ===========
A             10,497  159,747     532,412 um2    30.0%
B             10,340  158,684     525,791 um2    30.2%
============  ======  ==========  =============  ===========

Both channels hold their logic at half the placement density of 0.60. The regions are EXCLUSIVE.
OpenROAD's legalizer keeps every cell without a group out of every region whatever its type, and
the global placer treats the boxes as blockages for the rest of the design, so INCLUSIVE would only
mislabel the behaviour. Buffers added by the resizer join no group, so two rows in every ten of
each channel are left out of the boxes, and these lanes take the buffers next to the logic that
they drive.

The improvement pass after legalization stopped on the fenced rows::

    [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.

and without it ``check_placement`` stopped with a range error (``vector::_M_range_check``). A
second hook (``PRE_DETAIL_PLACE_TCL``) therefore legalized inside the fences and then removed the
regions, and the flow's own legalization, improvement and
setup repair run on a placement that is already legal. Nothing after placement sees a group.

Result
------

=======================================  ==============  ==============
Slow corner, ideal clocks                place-06        fenced
=======================================  ==============  ==============
WNS before setup repair (ns)             -2.841          -3.352
WNS, placement parasitics (ns)           -0.114          -2.076
TNS, placement parasitics (ns)           -1.5            -1,716.9
WNS, global-route parasitics (ns)        -7.277          -7.888
TNS, global-route parasitics (ns)        -6,026.1        -9,249.5
Extra routing iterations                 17              27
Overflow at iteration 5 (edges)          8,645           10,093
Final overflow                           0               0
Global-route wire length (m)             10.28           10.99
Nets detoured by more than 500 um        832             917
Nets across bank 1's row                 484             459
Nets across bank 2's row                 587             497
Cell area (mm2)                          1.269           1.308
=======================================  ==============  ==============

A net counts as detoured when its global-route length exceeds 1.5 times its half-perimeter plus
100 um by more than 500 um. The clock nets are among them, since the tree is not built yet.

=============================  ========  ========  ========  ============
Utilization after placement    Channel   Central   Channel   South strip
                               A                   B
=============================  ========  ========  ========  ============
place-06                       11.3%     54.7%     37.9%     0.4%
fenced                         32.3%     49.5%     35.6%     4.2%
=============================  ========  ========  ========  ============

Every bank register now stands in its own channel, and the crossings of bank 2's row fell by 15%.
The detours did not fall. The placement's worst paths moved into the ready queue (290 of the 300
worst endpoints are queue to queue). The worst of them runs from the central channel into channel
A, back, into channel B, back and into channel A again, through cells that the fences hold beside
the banks::

    -2.08  u_ready_queue.free_count[5]$_SDFF_PP1_/D     placement
    -7.89  u_xbar.g_memory[2].u_memory.u_macro/A_MEN    global route
    -7.75  u_ready_queue.free_count[6]$_SDFF_PP0_/D     global route

The membership rule splits each cone between a bank and the queue at its middle, so a second try
released every fenced cell within four levels of another unit's logic and kept the rest. That
left 4,019 and 3,955 cells in the fences and 13,931 free. The free logic then spread between the
fenced registers and the queue, and setup before repair fell to -9.584 ns over 3,631 endpoints
(against -3.352 ns over 2,750). Its setup repair and global routing were stopped unfinished, so it
has no figures at global route.

Fences on the bank logic do not cure the detours. They trade the wires from the banks to their
memories for wires from the banks to the queue and the crossbar, which cross the same rows over the
same memories. On this evidence the fences should not be merged into the flow in this form. A cure has to bring the crossings to the gaps
or remove them, for example by moving the S memories, whose crossbar logic lies in the central
channel, or by opening a further gap in the D and S memories of banks 1 and 2.

Open
----

- Timing after the tree and hold were not measured on the fenced placement.
- The gap demand above counts nets on Metal2 and Metal4 guides. The tracks that the power grid
  takes in each gap were not subtracted.
- The improvement pass and ``check_placement`` with regions were not reduced to a test case.
