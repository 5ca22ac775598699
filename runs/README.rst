Runs
====

Each row is one run that decided something, with its record in this folder. Setup slack is at the
slow corner and hold at the fast corner, with 5% OCV and 0.26 ns setup uncertainty. Before the
clock tree, clocks are ideal. Cell area is standard-cell area without the macros (2.157 mm2). Where a
cell holds two figures, they are before and after the change that the run decided (groute-01), or
after the tree and at global route (cts-01), or on route-01's global route and after setup repair
there (groute-02), or on placement and global-route parasitics (place-07, place-08, place-09, place-10, the variant that reached a global route in each, for place-10 the gap buffers), or after the tree and after routing (route-06), or after the tree and at global route (route-07), or at global route and at sign-off after the timing ECO (route-08, whose tree ended at -1.056 and -228.7; route-08 f is its final variant after the marker stage); groute-03 runs route-08's global route with the hook changed as its record says, and gives the figures at the start of the hook's setup repair (route-08 there: -1.685 and -747.8). groute-04 runs the same global route with the hook's steps in scripted sessions and gives the figures at the end of its setup repair and after the hook's last incremental route. views-01 writes the hand-off views of route-08's layout again and reads them back against its flat netlist. eco-01 and eco-03 start from route-05's routed database, eco-02 from eco-01's, and eco-04 and eco-05 from route-06's; their hold is met in the functional mode, with -0.005, -0.009, -0.037 and -0.043 ns left in the shift mode for eco-01, eco-02, eco-04 and eco-05 (eco-03's hold was not read). route-09 gives the figures at the end of its global-route hook and at sign-off, route-10 at the end of its hook and on sign-off's extraction of its routed base layout, and route-11 at the end of its hook's setup repair and of the hook; route-12 at the end of its global-route hook and at sign-off, groute-08 after the hook's antenna repair and after its second setup pass, route-13 and route-14 at their first closing round's judgement (route-12's layout) and at sign-off, route-15 on sign-off's extraction of its base layout and at its first closing round's judgement, route-16 at its first closing round's judgement and at sign-off.

==========  =======  ==============  ===============  ================  ===============  =========  ================  =========
Run         Commit   Stage reached   WNS (ns)         TNS (ns)          Hold (ns)        Overflow   DRC               Cells mm2
==========  =======  ==============  ===============  ================  ===============  =========  ================  =========
place-01    28c3063  placement       -9.64            -15,699           -0.39 ideal      not run    n/a               0.982
groute-01   a2981c8  global route    -20.33 / -6.75   -27,558 / -5,260  -0.48 / -0.15    7,242 / 0  n/a               0.84
place-02    b26d45c  placement       -2.919           -5,324            -0.302 ideal     0          n/a               1.266
cts-01      b26d45c  detailed route  -4.189 / -8.772  -6,485 / -10,387  +0.052 / -0.308  0          0, then DPL-0036  about 1.3
place-03    0c06d40  placement       -0.515           -32.5             -0.401 ideal     not run    n/a               1.27
place-04    9f6db83  placement       -0.541           -52.0             -0.333 ideal     not run    n/a               1.25
place-05    672c6d4  placement       -0.169           -0.8              -0.129 ideal     not run    n/a               1.239
cts-02      672c6d4  clock tree      -1.005           -20.7             +0.052           not run    n/a               about 1.34
place-06    62ee97f  placement       -0.114           -1.5              not read         not run    n/a               1.27
cts-03      8342d80  global route    -1.158           -33.0             +0.040           0          n/a               1.42
cts-04      1e7a553  clock tree      -0.293           -0.6              +0.050           0          n/a               1.43
route-01    1e7a553  detailed route  not read         not read          -0.650 groute    0          61,116 iter 0     1.47
groute-02   fcd6271  global route    -6.510 / -2.430  -4,270 / -1,354   not read         0          n/a               1.47
place-07    2739838  global route    -2.076 / -7.888  -1,717 / -9,250   not read         0          n/a               1.308
route-02    c901866  GDS             -8.019           -12,560           -0.578           0          0 after pass 8    1.467
place-08    5059a85  global route    -0.292           -3.5              not read         GRT-0116   n/a               not read
place-09    5059a85  global route    -0.164 / -8.410  -0.5 / -8,994     not read         0          n/a               not read
antenna-01  4871f45  detailed route  not read         not read          not read         0          0 after re-route  1.467
route-03    fc8d74b  GDS             -8.652           -14,220           -0.384           0          0 after pass 9    1.466
place-10    2c1e31c  global route    -1.007 / -9.576  -235 / -14,917    not read         0          n/a               not read
route-04    331a96e  detailed route  -3.042 groute    -3,170 groute     -0.052 groute    0          2,547 pass 6      not read
route-05    9359ae1  GDS             -2.989           -2,634            -0.062 slow      0          0 after pass 5    1.441
route-06    ae77b69  GDS             -0.996 / -2.221  -156.8 / -1,635   -0.253 slow      0          0 after pass 4    not read
eco-01      0aaca08  GDS             -2.449           -505.5            met func         n/a        0 after pass 9    1.458
eco-02      0aaca08  GDS             -2.348           -484              met func         n/a        0 after re-route  not read
eco-03      80c1497  routed          -1.797           -1,480            not read         n/a        0 after re-route  not read
place-11    c41f128  placement       -0.346           -2.7              not read         not run    n/a               not read
eco-04      d7b8f1a  GDS             -2.151           -1,204            met func         n/a        0 after re-route  1.481
eco-05      b67bd03  GDS             -0.829           -150.9            met func         n/a        0 after re-route  1.502
route-07    d7b8f1a  global route    -1.056 / -1.562  -229.0 / -176.9   +0.006 groute    0          n/a               not read
route-08    95ed6d1  sign-off        -1.35 / -0.782   -240.5 / -116.5   met sign-off     0          2 shorts, ECO     1.509
groute-03   95ed6d1  global route    -2.222 start     -755.8 start      not read         0          n/a               not read
views-01    4620edd  views           as route-08      as route-08       as route-08      n/a        n/a               1.509
route-08 f  241fa3c  sign-off        -0.757           -116.1            met sign-off     n/a        0                 1.509
cts-05      28d5130  clock tree      probes           probes            not read         not run    n/a               not read
cts-06      28d5130  clock tree      -0.926           -95.6             +0.050           not run    n/a               about 1.43
cts-07      b6ccb4f  clock tree      -1.194           -90.7             +0.050           not run    n/a               about 1.43
groute-05   28d5130  global route    -2.337 start     -2,901.6 start    -0.706 groute    0          n/a               not read
groute-06   78d7683  global route    -0.785 / -0.882  -340.0 / -133.1   +0.047 groute    0          n/a               not read
groute-04   78d7683  global route    -0.680 / -0.713  -69.7 / -94.0     +0.045 groute    0          n/a               not read
groute-07   1b3ee86  global route    -0.589 / -0.917  -45.6 / -87.6     -0.019 groute    not read   n/a               not read
route-09    8810c22  sign-off        -1.292 / -1.541  -313.1 / -160.1   met sign-off     0          1 marker, passes  not read
route-10    edecd8d  base GDS        -1.236 / -3.690  -114.8 / -2,887   -0.053 groute    0          0 after re-route  not read
route-11    acc49f1  detailed route  -0.258 / -1.019  -111.6 / -124.3   -0.011 groute    0          not read          not read
route-12    8475eb6  sign-off        -0.159 / -0.276  -2.2 / -1.873     -0.024 sign-off  0          0 after markers   1.477
groute-08   8475eb6  global route    -0.159 / -0.000  -2.2 / 0.0        +0.051 groute    0          n/a               not read
route-13    f7f07a8  sign-off        -0.276 / -0.132  -1.873 / -0.601   +0.032 sign-off  0          0 after markers   1.478
route-14    fd6c1b4  sign-off        -0.276 / -0.176  -1.873 / -0.688   +0.031 sign-off  0          0 after markers   1.478
route-15    9b1ac39  closing rounds  -1.330 / -0.214  -256.8 / -4.0     -0.016 sign-off  0          0 after markers   not read
route-16    a8a01a0  sign-off        -0.276 / -0.176  -1.9 / -0.688     +0.031 sign-off  0          0 after markers   1.478
==========  =======  ==============  ===============  ================  ===============  =========  ================  =========

Records: ``place-01.rst``, ``groute-01.rst``, ``place-02.rst``, ``cts-01.rst``, ``place-03.rst``,
``place-04.rst``, ``place-05.rst``, ``cts-02.rst``, ``place-06.rst``, ``cts-03.rst``, ``cts-04.rst``,
``route-01.rst``, ``groute-02.rst``, ``place-07.rst``, ``route-02.rst``, ``place-08.rst``, ``place-09.rst``, ``antenna-01.rst``, ``route-03.rst``, ``place-10.rst``, ``route-04.rst``, ``logic-01.rst``, ``route-05.rst``, ``route-06.rst``, ``eco-01.rst``, ``eco-02.rst``, ``eco-03.rst``, ``place-11.rst``, ``eco-04.rst``, ``eco-05.rst``, ``route-07.rst``, ``route-08.rst``, ``groute-03.rst``, ``groute-04.rst``, ``power-01.rst``, the electromigration and IR report of route-08's ECO layout, ``views-01.rst``, the hand-off views read back, and ``cts-05.rst``, ``cts-06.rst`` and ``cts-07.rst``, the reworked clock tree on route-08's placement, ``groute-05.rst``, that tree on global-route parasitics, ``groute-06.rst``, its global-route step with the changed hook, ``groute-07.rst``, groute-06's worst paths and the leaf balance on global-route parasitics, and ``route-09.rst``, the run of release 1.0, from an empty folder through sign-off, and ``route-10.rst``, route-10 and route-11 from route-09's tree: the routes' balance and the 1.0 ns slew limit at global route (route-10: at global route and on sign-off's extraction of its routed base layout; route-11: at the end of its setup repair and of its global-route hook), ``route-12.rst``, the RTL mends laid out from an empty folder, with groute-08, a second setup pass after the global-route hook's antenna repair, ``route-13.rst``, route-12's layout through the closing rounds on sign-off's extraction, and ``route-14.rst``, the same with the memory-pin buffers and rounds that end only when every target of the judgement is met, the layout of release 1.1, and ``route-15.rst``, the flow of commit 9b1ac39 from an empty folder, stopped in its closing rounds before sign-off, and ``route-16.rst``, ``make signoff`` from an empty folder at commit a8a01a0 to its end, with its probe of the closing rounds' repairs on a layout with no net left without wires (``route-16-probe.tcl``). Cell counts by unit and the choice of the ready-queue depth are
in ``cells.rst``, and CI's time with the coverage check in ``ci-01.rst``. The cts-01 run started from the place-02 database, before the RTL timing fixes,
to bring up the later stages. Its detailed routing reached zero markers and then stopped in the
antenna repair after it, so no routed database was saved.
