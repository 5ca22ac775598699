place-08: a wider gap between D and S, and the outline at 52%
================================================================

Global routing of route-02's placement sends the nets between the central channel and channels A
and B through the gaps between memory columns. This run measures where those nets want to cross
and tries a floorplan whose widest gap lies there. Both placements were routed globally in a
session of their own with the flow's layer adjustments, ``pin_access`` and ``global_route
-congestion_iterations 30``, and timed at the slow corner with ideal clocks. The runs start from
commit 5059a85 with the changes below, which are not kept. The synthesized netlist is route-02's.
Logs and databases are not committed.

Where the nets cross
--------------------

A net crosses a row when its pins lie both above and below the row's memories. On route-02's
placement, 799 nets cross bank 2's row and 381 cross bank 1's. Most want to cross over the D and S
memories, and only the D to S gap (107 um) lies under them:

==================================  =================  =================
Centre of the crossing net (x, um)  Across bank 2      Across bank 1
==================================  =================  =================
below 1,000                         28                 38
1,000 to 2,000                      679                290
2,000 and above                     92                 53
==================================  =================  =================

Of the 799 nets across bank 2's row, 616 have no gap inside their own span. At about three
vertical tracks a micron on Metal2 and Metal4 after the layer adjustments, the D to S gap holds
about 320 of them, and the rest are pushed 0.5 to 3 mm sideways to the I to D and S to C gaps.

Change
------

The core grows to the 52% outline that route-02's cell area gives (``flow/config.mk``: 3,339.84
by 2,086.56 um, 6.969 mm2, from 3,193.44 by 1,995.84 um). The 683 um of free width in each row
goes half to the D to S gap (341 um, from 107 um), and the rest to the west margin (6%), the I to
D gap (10%), the S to C gap (24%) and the east margin (10%). The central channel grows from 580 to
600 um, and the strip and channels A and B share the rest as before.

Result
------

===========================================  ==============  ==============
Slow corner, ideal clocks                    route-02        wider gap
===========================================  ==============  ==============
WNS, placement parasitics (ns)               -0.114          -0.292
TNS, placement parasitics (ns)               -1.5            -3.5
Nets across bank 2's row                     799             519
Nets across bank 1's row                     381             471
Extra routing iterations                     17              30, unfinished
Global-route wire length (m)                 10.28           11.01
Final overflow                               0               GRT-0116
WNS, global-route parasitics (ns)            -7.277          not reached
Nets detoured by more than 500 um            963             not reached
===========================================  ==============  ==============

Global routing stopped with congestion::

    [INFO GRT-0102] Start extra iteration 30/30
    [INFO GRT-0018] Total wirelength: 11007086 um
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow left is horizontal, in channel B at x 600 to 1,400 um, at the mouths of the I to D
and D to S gaps. Its nets are the queue's parked lists. The placement explains it. With the wide
gap open to the placer, half of the ready queue moved from the central channel into channel B, and
the logic of banks 2 and 3 moved the other way (named cells by region, after detailed
placement):

=============================  ==============  ==============
Cells                          route-02        wider gap
=============================  ==============  ==============
Queue, central channel         11,900          5,640
Queue, channel B               48              5,659
Bank 2, central channel        116             1,242
Bank 3, central channel        12              1,048
=============================  ==============  ==============

Soft placement blockages over the gaps of banks 1 and 2 (``dbBlockage_create``, ``setSoft``) left
the global placement as it was: 5,686 queue cells in the central channel and 5,720 in channel B.

Decision
--------

The wider gap is not kept. Its effect on the placement, not the gap itself, broke global routing,
and place-09 tries to keep the queue in the central channel. The flow keeps route-02's outline and
columns.

Not run
-------

The tree, timing on global-route parasitics and the detour count of the wider gap were not
reached, since its global route did not finish. A hard placement blockage over the gaps was not
tried: the memories' keep-outs already leave no rows in any gap (``flow/hooks/rows.tcl``), so the
cells that crossed into channel B were moved there by the global placer, not placed in the gaps.
