antenna-01: antenna repair on route-02's routed wires
======================================================

route-02 repaired antennas once, after global routing, with a margin of 30% on the ratio, and the
detailed router then laid different wires, so 88 nets ended over the ratio (sign-off's antenna
check, up to 343.89 against 200). The flow's own repair after detailed routing cannot place its
diodes there, since the fill goes in before detailed routing (DPL-0036 in cts-01). This run tries
``flow/hooks/detail_route_antennas.tcl`` (first round) on route-02's ``5_route.odb`` in a session
of its own at 4 threads, through the flow's ``run`` target on commit 4871f45 with the hook read from
outside the checkout. The database is not committed.

Fill near the failing nets' pins (within 20 um across and 25 um up and down) is taken out, the
repair adds diodes, the fill is put back around them, and the router runs again with the flow's
arguments::

    [INFO FLW-0963] 318 pins on failing nets, 19494 fill cells taken out near them
    [INFO GRT-0015] Inserted 187 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:41:27, elapsed time = 00:26:38
    [INFO ANT-0002] Found 5 net violations.

A first try that took out only 10 um of fill on each gate's own row could not place one diode
beside a memory's data input (``DPL-0036`` on ``ANTENNA_503``), which is why the window reaches
across rows and counts memory pins too.

=============================  ==============  ==============
route-02's routed wires        before          after
=============================  ==============  ==============
Nets over the antenna ratio    88              5
Worst ratio                    343.89          582.61
Router violations              0               0
Wire length (m)                9.657           9.648
=============================  ==============  ==============

The five nets left stand between 201 and 583. The hook therefore runs up to three rounds. Only the
first round ran here, and the routed database was not taken through the final stage or sign-off,
so the antenna figure in the README stays route-02's.
