power-01: supply drop and current density at 1.25 times the peak current
=========================================================================

This is the block's electromigration and IR report at 1.25 times the peak workload's current. Its
figures come from route-08's timing-ECO layout (flow variant ``eco``) and from the sign-off run that
route-08 recorded on it (``signoff run signoff/yeovil_tsu.toml -j 8 -D variant=eco --record``,
SIGNOFF OPEN, commit 819b57f), whose power and IR groups passed. The power run gives 135.3 mW at
the typical corner over the bench's peak-load window (``+test=workload``), and the IR run spreads it
over the instances and feeds each rail at its six TopMetal1 taps. The report reads that run's
``ir/`` folder (each rail's solver log, terminal voltages and element currents) and its
``report.json``, and it stops unless the database that it is given is among the files that the run
read, by digest.

The tables and pictures below were written by ``make power-report`` (``scripts/current_density.py``
and ``scripts/drop_map.py``) and are committed as written. The run took 3 minutes on one thread::

    make power-report SIGNOFF_OUT=<route-08's sign-off output> FINAL_ODB=<route-08's eco/6_final.odb> POWER_OUT=runs/power-01

A release run makes the report again from its own sign-off folder and final database, by default
into ``build/power``.

Static drop
-----------

The grid is a resistive network fed at fixed voltages, so its static drop is linear in the load
current. The drop at 1.25 times is therefore the solver's drop at the workload's current multiplied
by 1.25; it was not analysed separately. A rail's current is the sum of its taps' currents.

.. include:: power-01/drop.rst

The specification's limit is 2% of 1.2 V (24 mV) at 1.25 times, which sign-off checks as 1.6% at
the workload's current. VDD reaches 10.83 mV and VSS 11.66 mV at 1.25 times, 45% and 49% of the
limit. The worst terminals lie in the logic between the west and middle tap columns, where the maps
are brightest. The report names a filler cell's terminal there, and sign-off names a clock buffer
within 21 um at the same voltage (``clkbuf_3_2_1_clk`` on VDD, ``clkbuf_leaf_43_clk_regs`` on VSS).

.. figure:: power-01/VDD_drop.png

   VDD static drop at 1.25 times the workload's current on route-08's ECO layout, from its recorded
   sign-off run. The colour runs from no drop to the worst terminal, the memories are outlined, and
   each tap is marked with its current at 1.25 times in mA. Written by ``scripts/drop_map.py``.

.. figure:: power-01/VSS_drop.png

   VSS static drop, drawn in the same way from the same run.

Current density
---------------

Every element of the solver's network is judged at 1.25 times its current against the
half-derated limits of the specification's power grid section. A wire segment's density is its
current over the width of metal across it, and a via array's current is shared by its cuts.

.. include:: power-01/current.rst

Every supply wire and via stays under the derated limit. The worst are a VDD Metal1 rail at 79% and
a VSS Metal1 rail at 77%, followed by Metal5 at 51% and 47%, in the 2 um straps over the corner
memories beside the east taps. Metal2 and Metal3 have no
rows, because the grid reaches the Metal1 rails only through via stacks, and Metal4 appears only as
the memories' own supply pins. TopVia2 and TopMetal2 belong to the chip's grid.

The ten worst segments of each rail are pieces of a few Metal1 rails: on VDD near x 835 to 861 um
at y 797.6, 805.1 and 827.8 um, on VSS at y 483.8, 793.8 and 854.3 um. The worst via arrays are
nine-cut TopVia1 arrays on the east taps' straps, where they cross the Metal5 straps of the corner
memories next to the north and south core edges (34% on VDD, 32% on VSS). The worst Via1 to Via4
stack carries 0.045 mA a cut, 23% of its limit.

Segments inside instance pins are listed and not judged. The solver runs each cell's current
through the cell's own pin shape, 0.26 um wide where it leaves the rail, and five such Metal1
segments on each rail read over the limit (124% on VDD, 116% on VSS). That metal belongs to the
cells, not to the grid, and no check of the project covers it. The memories' Metal4 supply pins
reach 48% and 40%.

Taps
----

The six taps of each rail carry 140.9 mA at 1.25 times. The solver's log gives 140.6 mA from its
total power, printed to three digits, so the report allows 1% between the two and would fail
beyond it. Each tap is named by its edge and by its centre's place along the core's width. The
VDD and VSS straps nearest ``GRID_TAP_POSITIONS`` (0.20, 0.55 and 0.85) stand 32 um apart, so VDD's
taps read 0.21 and 0.86 where VSS's read 0.20 and 0.85.

``make grid-load-map`` on the same sign-off output estimates the taps from the instances' power,
each instance drawn from the nearest tap column and split between north and south by its distance
to each edge. Its estimate and the solver agree within 2 mA at every VDD tap:

=================  ===============  ===============
VDD tap            Load map (mA)    Solver (mA)
=================  ===============  ===============
north 0.20         20.0             20.2
south 0.20         23.2             22.9
north 0.55         21.4             21.2
south 0.55         22.6             21.6
north 0.85         29.0             28.4
south 0.85         24.8             26.7
=================  ===============  ===============

The specification sized an east tap for about 44 mA at 1.25 times, from an estimated 60% of the
current in the east third. The load map puts 41% there, and the largest tap carries 28.5 mA (VSS
north 0.85).

Own cases
---------

``make own-cases`` shows each new refusal on the current-density case, whose solver outputs
``make density-case`` writes. The case's Metal1 rails still fail at 224% and 226%. With one VDD
tap taken out of its DEF, a sign-off report that read the case before that change, and a voltage
file whose third line lost its voltage, the scripts print::

    FAIL  VDD taps: 3 carry 2.18 mA at 1.25 times, the log's total power gives 2.81 mA: the analysis fed the rail elsewhere than at the design's pins
    FAIL  build/cases/power/one_tap_less.def is none of the files that the sign-off run of build/cases/power/report.json read
    FAIL  build/cases/power/ir/VDD.voltage.csv:3: unparsed line u_fourth,VDD,Metal1,54.9600,37.2920

Not covered
-----------

- The layout is route-08's ECO layout, which sign-off left OPEN with one Metal2 short (routing and
  LVS). The final variant, which routes such nets again, has not been through sign-off, and this
  report has not been made for it.
- Only the typical corner's power (1.2 V, 25 C) was analysed, as sign-off's power run gives it. Its
  activity comes from a run without cell delays, so glitch power is left out.
- Dynamic drop and the chip grid's drop to the taps are not part of this report.
- Current in the cells' and memories' own pins is given but not judged.
