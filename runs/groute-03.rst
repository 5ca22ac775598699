groute-03: the global-route hook's load and slew repair on placement estimates
==============================================================================

route-08's hook after global routing spent 4,771 s in repair_design on global-route parasitics,
most of it in the global router (route-08). This probe runs the global-route step on route-08's
tree database (``4_cts.odb`` and the stages before it, copied from route-08's build folder into a
folder of its own) on 3 threads beside route-08, with ``flow/hooks/routed_checks.tcl`` changed so
that repair_design reads placement estimates (``estimate_parasitics -placement``). The global route
itself is route-08's: 10,075,665 um and no overflow.

First try: the incremental route closed during the repair
---------------------------------------------------------

The repair took 45 s where route-08's took 4,771 s, and found a third of the violations that
route-08's found on global-route parasitics::

    [INFO RSZ-0034] Found 111 slew violations.
    [INFO RSZ-0036] Found 37 capacitance violations.
    [INFO RSZ-0039] Resized 47 instances.
    [INFO RSZ-0038] Inserted 102 buffers in 105 nets.
    Took 45 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20

(route-08: 312 slew and 84 load violations, 381 buffers in 382 nets.) The legalization after it,
inside ``global_route -start_incremental``, then crashed::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::setOrigin(int, int) in /usr/local/bin/openroad.bin

The likely cause, not traced further: the repair's new nets were made while the router's callbacks
were off, and the router met them when the legalization moved their cells.

Second try: the incremental route open from before the repair
-------------------------------------------------------------

The hook opens the incremental route before the repair (``global_route -start_incremental`` after
``estimate_parasitics -placement``) and closes it after the legalization, as before. The repair
and the legalization went through this time; the timing repair after them was running when this
record was written.

The change is not in the flow: route-08's saved global-route stage would be taken for stale by it,
and a later ``make signoff`` over route-08's build folder should go on from that stage.
