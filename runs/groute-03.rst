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
and the legalization went through this time. The setup repair after them, on global-route
parasitics, started from a worse point than route-08's::

    groute-03:  0* | ... | -2.222 | -755.8 | -2221.7 | 3189 | u_ready_queue.g_entry\[12\].u_progress_gate.u_gate/GATE
    route-08:   0* | ... | -1.685 | -747.8 | -1096.9 | 2874 | u_ready_queue.g_entry\[12\].u_progress_gate.u_gate/GATE

The two thirds of the load and slew violations that placement estimates do not see cost 0.54 ns of
worst slack, twice the total of the failing endpoints and 315 more of them at the start of the
timing repair. The probe was stopped at the setup repair's 410th iteration (-1.444 ns), since it ran
on 3 threads beside route-08's detailed routing and its answer was in.

Outcome
-------

The change is not taken into the flow: it saves 79 minutes of the hook and costs more timing than
the setup repair after it is likely to win back. A repair on placement estimates ahead of the one
on global-route parasitics, which would then find fewer nets to mend, is the next thing to try;
its time on global-route parasitics was not measured here. The flow's hook is unchanged, so that
route-08's saved global-route stage stays current.
