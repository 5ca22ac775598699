route-03: the ring clock chain and the antenna repair, through global routing
=============================================================================

route-02's synthesized netlist, floorplan and placement (the databases of commit fcd6271's
placement stages, copied into a build folder of its own) taken through the tree and global routing
with the flow of commit fc8d74b. The changes against route-02 are the ring clock multiplexer's test
input, which now leaves the net while the tree is built and is fed afterwards by a chain aimed at the
registers' mean arrival, and the antenna repair after detailed routing (antenna-01). Detailed
routing started at 12 threads and had not finished when this record was written, so there is no
GDS and no sign-off on this run yet.

Clock tree
----------

::

    [INFO FLW-0939] ring clock multiplexer test input taken off the tree
    [INFO FLW-0940] ring tree 0.422 ns from the multiplexer input, test clock aimed at 1.301 ns
    [INFO FLW-0933] u_ring_clock_mux.u_mux: tap delaynet_30_clk, 1400 um, 8 buffers, estimate 1.300 ns against 1.301 ns

The eight ``sg13g2_buf_8`` of the chain replace the 40 ``sg13g2_buf_16`` that the tree builder
put on that input in route-02. On placement parasitics, after the tree's setup and hold repair
and the shift-mode hold repair:

======================================  ==============  ==============
After the tree, placement parasitics    cts-04          route-03
======================================  ==============  ==============
Setup WNS, slow (ns)                    -0.293          -0.759
Setup TNS, slow (ns)                    -0.6            -4.7
Hold WNS (ns)                           +0.050          +0.050
Register arrival, slow (ns)             3.199 to 3.684  3.132 to 3.549
Register arrival, fast (ns)             1.548 to 1.873  1.525 to 1.839
Least memory clock lead, fast (ns)      not read        -0.098
======================================  ==============  ==============

Global route
------------

The hook after global routing repairs slew, load and hold on global-route parasitics, then
antennas::

    worst slack max -6.846
    tns max -6545.6
    worst slack min -0.933
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO ANT-0002] Found 0 net violations.
    clock slow: 9551 registers, insertion 3.081 to 5.436 ns, mean 3.502, skew 2.356
    clock fast: 9551 registers, insertion 1.512 to 3.464 ns, mean 1.717, skew 1.952
    memory clock lead, least: slow -1.259 ns, fast -1.106 ns

Setup at global route is as far out as route-01's (-6.510 ns, groute-02), since the placement is
the same and the cause is the detours through the gaps. The tree that spread 0.417 ns on
placement parasitics spreads 2.356 ns on the global route, because clock nets detour too, and the
memory clocks then come up to 1.1 ns after their registers, which is where the hold misses are.
Global routing used 11.45 m of wire and the repair after it put in 442 diodes.

Not run
-------

Detailed routing, the final stage, sign-off (the shift-mode port skew that the chain is meant to
fix, antennas, current density) and the project's own checks have not run on this database.
