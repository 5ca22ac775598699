route-15: the flow of commit 9b1ac39 from an empty build folder
================================================================

A clean clone with an empty home folder and an empty build folder, on 2026-12-26. At commit
ac470fb, ``make finish`` and then ``make`` of the marker stage's database built the base layout,
the timing ECO and the marker stage (from 00:29). The clone then took commit 9b1ac39, whose
changes touch none of those stages' inputs (they are the closing rounds' script and recipe, the
Makefile, the README and a test case), and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
went on from the marker stage's layout into the closing rounds; it was stopped in the second
round's marker stage, before the final variant, the views, the sign-off command and the own checks. The RTL is
commit 8475eb6's, as in route-12 and route-14.

Run times
---------

From the flow's logs and the run's own log:

==============================================  ==================================
Stage                                           Time (UTC)
==============================================  ==================================
Synthesis                                       00:29 to 00:32
Floorplan, macros, taps, grid                   to 00:34
Placement, resize, detailed placement, repair   to 00:48
Tree, its setup repair, shift-mode hold         to 01:02
Global route and its hook                       to 02:29 (88 min)
Detailed route and its antenna rounds           to 03:15 (46 min)
Fill, report, GDS merge                         to 03:21
Sign-off's extraction for the ECO               03:21 to 03:31
Timing ECO (repairs, routing, antenna rounds)   03:31 to 04:28
ECO report and GDS                              to 04:35
Marker stage                                    04:35 to 04:45
Round 1: extraction                             04:45 to 04:55
Round 1: judgement, repairs, routing            04:55 to 05:39
Round 1: marker stage                           05:39 to 05:50
Round 2: extraction                             05:50 to 06:00
Round 2: judgement and repairs                  06:00 to 06:04
Round 2: legalization and routing               06:04 to 06:12
Round 2: marker stage                           06:12, stopped at 06:18
==============================================  ==================================

From 00:34 to 00:45 the project's CI (`.ci/run` at commit 9b1ac39) ran beside the flow on the
same machine.

The base layout is not the same as route-12's
---------------------------------------------

Every stage's inputs are the same as route-12's (RTL 8475eb6; no flow file before the closing
rounds changed since), and the stages up to global routing gave the same counts (the global-route
hook's load repair: 1,208 slew and 65 load violations, 961 buffers, 741 resized; 138 hold buffers;
251 and 16 diodes). Detailed routing on 12 threads did not: route-15's base ended at 8,208,012 um
of wire where route-12's ended at 8,207,951 um. Sign-off's extraction of the base then read
-1.330 ns and -256.8 ns of TNS at the slow corner (route-12: -1.250 and -237.4), hold -0.076 ns
(the same), and the ECO's first load repair found 968 slew, 34 fanout and 28 load violations
(route-12: 971, 31 and 26). The flow's layouts are therefore not repeatable to the um from run to
run or from machine to machine, and the figures below differ from route-14's by that much.

Timing ECO and marker stage
---------------------------

The ECO's load repair put in 436 buffers and resized 678 cells; its setup repair went from 865
violating endpoints to its own -0.037 ns (367 cells resized, 118 pin swaps, no buffer); its hold
repair put in 132 buffers; the second load repair found 373 slew and 29 load violations (72
buffers, 155 resized), and the last hold repair found none. 2,460 nets were routed again; the
antenna rounds found 30 nets (72 diodes), then 2 (2 diodes), then none. The marker stage's first
check found 12 markers on ``clk``, routed the trunk anew, and its second check found none.

Closing rounds
--------------

The rounds of commit 9b1ac39: the setup repair puts in no buffers (``-skip_buffering``), and a
round that the resizer stops with RSZ-0074 ends the rounds with the layout it read.

Round 1 (sign-off's extraction of the marker stage's layout, 04:45 to 04:55) judged setup -0.214
ns and -4.0 ns of TNS at the slow corner, hold +0.003 ns at the slow and -0.016 ns at the fast
corner, 26 pins over their slew limit and 5 over their load limit (route-14's round 1 judged
-0.276, -0.008 / -0.024, 21 and 3). It gave 23 memory pins a buffer of their own; the load
repair found 190 slew and 30 load violations (42 buffers, 109 cells resized); the setup repair
found 163 violating endpoints and ended at its own -0.059 ns (55 cells resized, 28 pin swaps, no
buffer, no error); the hold repair put in 8 buffers; the second load repair 2 buffers and 14
resized cells, and the last hold repair found none at its margin. 395 nets were routed again
(detailed routing 22 minutes), and the antenna rounds found 9 nets (11 diodes), then 1 (1 diode).
The marker stage after it found 13 markers on ``clk``, routed the trunk anew and then found none.

Round 2 (sign-off's extraction of round 1's layout) judged setup -0.118 ns at the slow corner,
hold +0.104 and +0.050 ns, and no pin over its slew or load limit (route-14's round 2: -0.152,
+0.083 / +0.050, 1 and 0). No memory pin needed a buffer; the load repair put in 6 buffers and
resized 9 cells; the setup repair found 94 violating endpoints and ended at its own -0.060 ns (6
cells resized, 23 pin swaps, no buffer, no error); neither hold repair found a violation at its
margin. 79 nets were routed again, with no marker and no antenna violation left. The marker
stage after it found 7 markers on ``clk``, and the run was stopped while it routed them.

What this run does not show
---------------------------

- No final variant, views, sign-off or own check: the run was stopped in round 2's marker stage,
  5 h 49 min after it began, and ``runs/signoff.csv`` still holds route-14's sign-off.
- The fallback for a round that stops on RSZ-0074 did not come into play: no round stopped. It is
  exercised only by ``make closing-rounds-case``, with a stand-in for the flow.
- Neither round here ran its setup repair on a layout with no net left without wires (the case
  in which the resizer counts the layout as routed, and the one in which the rounds of commit
  fd6c1b4 stopped elsewhere): round 1 gave 23 memory pins a buffer and round 2's load repair put in
  6 before the setup repair. That the setup repair without buffers passes through such a round is
  a reading of the resizer's code path (a rebuffer is what builds a new net's tree from the global
  route), not a run.
