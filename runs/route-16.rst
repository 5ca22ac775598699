route-16: make signoff from an empty folder at commit a8a01a0, the closing rounds on extraction
===============================================================================================

route-16 is one ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
commit a8a01a0 into an empty build folder (``build/`` linked to a new folder under
``/var/cache``), with an empty home folder, started at 06:59 on 2026-12-26 on this 15-core
machine on the flow's 12 threads. The RTL is commit 8475eb6's, as in route-12 and route-14.
From 07:00 to 07:13 the project's CI (``.ci/run`` at a8a01a0, which passed) ran beside it, and
from 10:15 to 10:31 the two sessions of the probe below.

Commit a8a01a0 changes the closing rounds (``flow/eco_closing.tcl``): their setup and hold repairs
run through ``repair_timing_extracted``, which calls the tool's ``repair_timing`` with its routed
test (``design_is_routed``) answering no, so that the resizer's parasitics source stays unset for
the whole round. Nets that the round has not made keep sign-off's extraction, and no step of the
round builds a driver's tree from the incremental global route. The procedure stops the round
(FLW-0979) if the installed ``repair_timing`` no longer holds that switch. The setup repair puts in
no buffers (``-skip_buffering``), and any error in a round stops the flow.

Stage times
-----------

From the flow's logs and the run's own log (UTC):

==============================================  ==================================
Stage                                           Time
==============================================  ==================================
Synthesis                                       06:59 to 07:02
Floorplan, macros, taps, grid                   to 07:04
Placement, resize, detailed placement, repair   to 07:20
Tree, its setup repair, shift-mode hold         to 07:34
Global route and its hook                       to 08:41 (67 min)
Detailed route and its antenna rounds           to 09:16 (35 min)
Fill, report, GDS merge                         to 09:21
Sign-off's extraction for the ECO               09:21 to 09:28
Timing ECO (repairs, routing, antenna rounds)   09:28 to 09:54
ECO report and GDS                              to 09:59
Marker stage                                    09:59 to 10:05
Round 1: extraction                             10:05 to 10:12
Round 1: judgement, repairs, routing            to 10:31
Round 1: marker stage                           to 10:38
Round 2: extraction, repairs, routing, markers  10:38 to 11:07
Round 3: extraction, repairs, routing, markers  11:07 to 11:31
Round 4: extraction and judgement               11:31 to 11:40
Final report and GDS                            to 11:45
Views                                           to 11:49
Sign-off (``signoff run`` -j 12)                11:49 to 12:12
Own checks                                      12:12 to 12:19
==============================================  ==================================

Base, timing ECO and marker stage
---------------------------------

Every count up to the marker stage equals route-12's (``runs/route-12.rst``): the global-route
hook's load repair found 1,208 slew and 65 load violations (961 buffers), the hook ended at
-0.159 ns and -2.2 ns of TNS with hold +0.030 ns, and put in 251 and then 16 diodes; detailed
routing ended with no violation and 8,207,951 um of wire, the same as route-12's. Sign-off's
extraction of the base read -1.250 ns and -237.4 ns of TNS at the slow corner and hold -0.076 ns.
The ECO's first load repair found 971 slew, 31 fanout and 26 load violations (427 buffers, 684
cells resized); its setup repair resized 377 cells; its hold repair put in 134 buffers; the second
load repair found 376 slew and 27 load violations (68 buffers, 152 resized); 2,466 nets were
routed again, and the antenna rounds found 44 nets (82 diodes), then 3 (9 diodes), then none. The
marker stage's first check found 8 markers on ``clk``, routed the trunk anew, and its second
check found none.

So the flow repeated route-12's layout to the um of wire here. route-15, with the same inputs,
did not (8,208,012 um).

Closing rounds
--------------

The judgements (FLW-0976), setup at the slow corner and hold at both, in ns, and the pins over
their limits in the functional mode::

    round 1  setup -0.276  hold -0.008 / -0.024  slew 21  load 3   (the marker stage's layout)
    round 2  setup -0.152  hold +0.083 / +0.050  slew 1   load 0
    round 3  setup -0.192  hold +0.083 / +0.050  slew 0   load 0
    round 4  setup -0.176  hold +0.083 / +0.050  slew 0   load 0   misses left after 3 repairs


Round 1 gave 23 memory pins a buffer of their own; its load repair found 187 slew, 6 fanout and
27 load violations (42 buffers, 105 cells resized); the setup repair found 300 violating endpoints, resized 64 cells,
swapped pins on 42 and ended at its own -0.060 ns; the hold repair found 10 endpoints and put in
10 buffers; the second load repair put in 2 buffers, and the last hold repair found none at its
margin. 480 nets were routed again; the antenna rounds found 9 nets (17 diodes) and then none;
the marker stage found 9 markers on ``clk``, routed the trunk anew and then found none.

Round 2 buffered one memory pin; its load repair put in 6 buffers; the setup repair found 33
endpoints, resized 15 cells, swapped pins on 41 and ended at its own -0.058 ns; the second load
repair put in 2 buffers; neither hold repair found a violation. 142 nets were routed again, the
antenna rounds found 1 net (2 diodes) and then none, and the marker stage found 6 markers on
``clk`` and then none.

Round 3 buffered no memory pin; its load repair put in 1 buffer; the setup repair found 37
endpoints, resized 3 cells, swapped pins on 25 and ended at its own -0.058 ns. 66 nets were
routed again with no antenna violation, and the marker stage found 6 markers on ``clk`` and then
none.

No round logged an error, RSZ-0074 or RSZ-0075. Every judgement, every count of buffers, resized
cells and changed nets, and every marker count above equals route-14's (``runs/route-14.rst``),
which ran the rounds of commit fd6c1b4 on route-12's layout; in each round here and there the
memory-pin buffers or the load repair made new nets ahead of the setup repair, so the tool's
routed test answered no there too, and its setup repair's tries to buffer only warned.

Probe: the rounds' repairs when no net is without wires
-------------------------------------------------------

In every round here, and in route-14's, the round's first steps (the memory-pin buffers and the
load repair) made new nets before the setup repair, so the routed test answered no and the
source stayed unset even with the tool's own ``repair_timing``. The case that the change is for
was run as a probe, ``runs/route-16-probe.tcl``, in two sessions of their own from 10:15 on the
marker stage's layout and round 1's extraction, each in its own work folder outside the build.
The probe reads the layout and judges it as round 1 does. It then runs the round's setup repair
with buffering allowed, its hold repair, its load repair and its last hold repair, with no
memory-pin buffer or load repair ahead of them. ``design_is_routed`` answered 1 before the setup
repair in both sessions.

- With the tool's ``repair_timing`` (``PROBE_MODE=stock``), the setup repair stopped the session::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_109010_/Y' and net
      '_028871_' at grid (932400, 918000): found route to 1 pins, expected 2

  This is the same error, on another net, that stopped ``make signoff`` at commit ac470fb on
  other machines.
- With ``repair_timing_extracted`` (``PROBE_MODE=extracted``), every step ran to its end without
  an error. The setup repair resized 42 cells, and each of its 36 tries to rebuffer a net ended in
  RSZ-0075, a warning that the resizer has no tree for the net: the global route was not read.
  The hold repair put in 10 buffers. The load repair found 65 slew, 6 fanout and 30 load
  violations (12 buffers), and the last hold repair found none. The session ended with "probe:
  done without error".

The probe shows only that the repairs run without error in this case. Its slack after the load
repair (-1.324 ns on its own estimates) says nothing about the round, whose order of steps it does
not keep, and nothing of it was routed or written.

Sign-off
--------

``make signoff`` went on from the final variant to the views, the sign-off command and the own
checks::

    SIGNOFF OPEN yeovil_tsu (not signed off): 28 passed; open: slack; not applicable: frozen,
    rebuilt, levels, faults, record

    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.17559 ns (at least 0),
            g_bank[2].u_bank.d_read_word[31]$_DFF_P_/Q to u_ready_queue.order[190]$_DFF_P_/D; 12 of
            21522 endpoints miss, by 0.6884 ns in all (the same in mbist)

Every other group passed: lock, design, size, structure, bench (16 of 16), placement, antenna,
crossings (12 of 12), equiv (6 of 6), coverage, grid, parasitics, electrical (28 of 28), corners,
constrained, clocks, exceptions, sdc, macros, routing, gatesim (24 of 24), power, lvs (12 of 12,
the kit's memories as black boxes), drc (3 of 3, the kit's main rules, density not checked), ir,
mutants, rtl (7 of 7) and goals. The record that the tool wrote, ``runs/signoff.csv``, is byte for
byte route-14's, and so is the layout picture rendered from the final GDS (``runs/layout.png``).

The own checks, in the same ``make signoff``::

    scan-chains     9,641 scan flops in eight chains of 1,205 and 1,206, the ring segment in chain 0
    scan-shift      all eight chains, 0 mismatches: passed
    xcheck          on the RTL: passed
    clock-trunk     clk at 0.4 um on Metal2 to Metal4 (minimum 0.2): passed
    clock-figures   utilization 52.18%; clk insertion 1.838 to 2.671 ns, skew 0.833 ns at the slow
                    corner, 0.887 to 1.280 ns and 0.393 ns at the fast; ring_clk 0.033 and 0.020 ns
    power-report    worst supply wires VDD Metal1 at 69% and VSS Metal1 at 67% of half the LEF
                    limit at 1.25 times, 0 items over; drop at 1.25 times 11.406 mV (0.951%) on
                    VDD and 12.355 mV (1.030%) on VSS: passed
    grid-load-map   145.4 mA a rail at 1.25 times; largest tap north 0.85, 29.8 mA, 4.0 um of
                    TopMetal1 and 43 TopVia1 cuts; 0 taps short of their width: passed
    views-readback  slow and fast within 0.02 ns of the flat netlist (largest 0.017 ns): passed

Each line's figures equal route-14's record.

Timing and the remaining miss are therefore route-14's: setup -0.176 ns on 12 endpoints, a
descriptor word's SEC-DED check into the ready queue's order compare, 33 cells deep
(``signoff/pending``), and the register clock spread of 0.833 ns against the 0.40 ns aim.

The whole ``make signoff`` took 5 h 20 min (06:59 to 12:19, make's exit status 0) from an empty folder, 4 h 46 min of it to the final GDS,
against the aim of about 5 hours.

What this run does not show
---------------------------

- Setup is not met (-0.176 ns), so the block is not signed off.
- In none of the four rounds was the layout without a net lacking wires when the setup repair
  started, so the rounds here ran the same way with the tool's own ``repair_timing``; the change
  shows in the probe above, which does not route or write what it repaired.
- route-16 repeated route-12's and route-14's figures; a run elsewhere can differ, as route-15 did
  from route-12's detailed routing on the same inputs.
