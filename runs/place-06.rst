place-06: scan chains stitched, C write port registered
========================================================

Commit 62ee97f registers the dependency memories' write port one cycle after the decode stage
(place-05's worst path, the decremented count into ``A_DIN``) and stitches the eight scan chains
after global placement (``flow/hooks/scan_stitch.tcl``). The run is ``make place``.

::

    [INFO FLW-0940] scan: 9640 registers, 89 in the ring domain
    [INFO FLW-0942] scan chain 0: 1205 registers, u_ring.u_station.u_reset_sync.release_stage\[0\]$_DFF_PN0_ to ...
    worst slack max -0.114
    tns max -1.5
    Design area 3424710 um^2 54% utilization.

The chains hold 1,205 registers each, and the 89 ring-domain registers open chain 0. The links are
ordered in serpentine strips 30.24 um tall and add 295 mm of wire to the placement (8,574 of 9,640
links between 10 and 50 um, 63 over 200 um). A greedy nearest-neighbour order was measured on the
same global placement at 257 mm and was not adopted, since most of the length comes from the
spacing of the registers among the logic.

=================================  ==========  ==========
Slow corner, placement             place-05    place-06
=================================  ==========  ==========
WNS (ns)                           -0.169      -0.114
TNS (ns)                           -0.8        -1.5
Violating endpoints before repair  n/a         2,698
Utilization (cells and macros)     53.3%       54%
=================================  ==========  ==========

The repair after legalization started from -0.645 ns and 2,698 violating endpoints. Every register
output now also drives the next register's scan input, which loads each functional path. The worst
paths after repair are the ready queue's order matrix and the list-job counters. Hold is read with
ideal clocks and is repaired after the tree.
