place-09: banks 1 and 2 facing the central channel
===================================================

In route-02's placement most of bank 1's logic sits in the central channel (968 of 1,713 named
cells), beside the queue and the crossbar, and in place-08 bank 2's moved there too, while both
banks' memories face channels A and B. This run turns banks 1 and 2 round (bank 1 in R0 with its
pins south, bank 2 in MX with its pins north), so that both rows face the central channel and
channels A and B each serve one bank. The central channel grows to 680 or 700 um. Four placements
were made from route-02's synthesized netlist, each in a build folder of its own from commit
5059a85 with the changes below, which are not kept, and two of them were routed globally as in
place-08 (ideal clocks, slow corner, the flow's layer adjustments, 30 extra iterations). Logs and
databases are not committed.

==========  =========================  ==============  ============  =========================
Variant     Outline                    D to S gap      Banks 1, 2    Reached
==========  =========================  ==============  ============  =========================
A           52% (3,339.84 x 2,086.56)  205 um (0.30)   as before     global placement
B           52%                        205 um (0.30)   turned        global route
C           route-02 (3,193.44 x       161 um (0.30)   turned        global placement
            1,995.84)
D           route-02                   107 um (0.20)   turned        global route
==========  =========================  ==============  ============  =========================

Placement
---------

Every variant with a gap of 0.30 of the spare width split the queue between the central channel
and channel B, turned or not, at either outline. Only variant D, with route-02's columns, kept it whole
(named cells after global placement):

=================  ========  ======  ======  ======  ======
Queue cells        route-02  A       B       C       D
=================  ========  ======  ======  ======  ======
Central channel    11,900    5,550   5,807   6,026   11,948
Channel B          48        5,961   5,322   4,974   0
=================  ========  ======  ======  ======  ======

In variant D all of bank 1's logic and half of bank 2's now stand in the central channel, and bank 3's
logic stays in channel B.

Global route
------------

===========================================  ==============  ==============  ==============
Slow corner, ideal clocks                    route-02        B               D
===========================================  ==============  ==============  ==============
WNS, placement parasitics (ns)               -0.114          -0.085          -0.164
TNS, placement parasitics (ns)               -1.5            -1.0            -0.5
Nets across bank 2's row                     799             689             664
Nets across bank 1's row                     381             426             422
Extra routing iterations                     17              30              18
Global-route wire length (m)                 10.28           11.25           9.70
Final overflow                               0               GRT-0116        0
Route guides against half-perimeter (m)      13.89 / 6.41    not reached     13.27 / 6.26
Nets detoured by more than 500 um            963             not reached     695
Nets detoured by more than 1 mm              555             not reached     290
WNS, global-route parasitics (ns)            -7.277          not reached     -8.410
TNS, global-route parasitics (ns)            -6,026.1        not reached     -8,993.6
===========================================  ==============  ==============  ==============

D   detours fewer nets and routes 6% less wire, but its worst paths are longer. They run from the
read-word register of bank 2's C memory to the bank's write-data register, and the read word's
nets are detoured by 3.5 mm::

    Startpoint: g_bank[2].u_bank.c_read_word[11]$_DFF_P_
    Endpoint: g_bank[2].u_bank.c_write_data[16]$_SDFF_PN0_
                                     -8.41   slack (VIOLATED)

    g_bank\[2\].u_bank.c_read_word\[14\] hpwl 682 guide 4291

Half of bank 2's logic stayed in channel B behind its own memories, so the loop from the C
memory's read word through the count update and back into the memory now crosses bank 2's row
twice.

Decision
--------

Neither arrangement is taken. Turning the rows moves the crossings from one set of nets to another
and does not lower their number much (1,086 against 1,180), and the wider gap lets the queue
spread. Together with the bank fences (place-07) and the setup repair after global routing
(groute-02), this is the third kind of attempt on the detours, and the flow keeps route-02's
floorplan. A cure needs the placement to keep each unit on one side of a row: either fences drawn
from the data flow for the queue and the banks together, or the bank logic split by hand between
the logic beside the memory and the logic that feeds the crossbar and the queue.

Not run
-------

The tree, detailed routing and extracted timing were not run on any variant. Variants A and C were
stopped after global placement, and the tree that was started on variant D was stopped.
