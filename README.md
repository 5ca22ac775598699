# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz.

![Routed design (route-08 after the timing ECO): memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

The design is **not signed off**. route-08 is the first `make signoff` from a clean checkout run to
the end: the full-size RTL through synthesis, scan stitching, the clock tree, global and detailed
routing, antenna repair, a timing ECO on sign-off's extraction of the routed database, the views
and the full sign-off, all three modes at every corner. The sixteen memories stand in two columns
along the west and east edges, and all logic lies in one region between them. Its verdict was
SIGNOFF FAIL. Layout, logic, gate-level simulation with memory BIST, power, IR, DRC (the kit's main
rules), clock tree and port skew, and hold in every mode pass. Setup misses by 0.782 ns at the slow
corner at 625 endpoints, in the ready queue, where registers behind clock gates are clocked up to
0.62 ns before their launching registers. 13 memory data inputs break their slew limit and 9 pins
their load limit. The ECO's routing left one pair of nets shorted on Metal2, which fails routing
and LVS; a row in `runs/signoff.csv` was missing for the record check, new in this version of
sign-off, and the pending row of port skew, now met, stood under nothing. With `signoff/pending`
brought to these figures, a second full run on the same layout with `--record` (commit 819b57f)
ended SIGNOFF OPEN: every item passes or stands in `signoff/pending` with its figure and cause, and
`runs/signoff.csv` holds its main figures, which the record check compares later runs with.
Since that commit the flow routes the nets of such leftover markers again
(`flow/route_markers.tcl`, flow variant `final`, which the views and sign-off read). Its first run,
on route-08's ECO database, routed the two nets again and left no marker by the router's checker,
but it also left net clk open in three pieces (sign-off's LVS; its short was gone), so that
sign-off's parasitics check failed on clk and its timing there (setup -0.709 ns, hold -0.022 ns at the fast
corner at 4 memory address inputs) does not stand. Commit fde9f53 routes the clk trunk anew in that
stage, as the timing ECO does; it has not been run yet, and sign-off has not read a final variant
made by it.

route-08 ran on a machine on which each single-threaded step takes 2.3 to 2.5 times as long as it
did for the earlier runs: 5 h 36 min from an empty build folder to the routed base GDS, then 30
minutes for the ECO's input extraction and repairs, 2 h 14 min for its routing and antenna rounds,
and 45 minutes for sign-off. It spanned two sessions: a build folder kept over a new checkout goes
on from its last saved stage (below).

The RTL is frozen. The outline is fixed from route-03's cell area after routing (1.4662 mm2 of
cells and 2.1573 mm2 of macros) at 52% utilization and 1.6 to 1: a core of 3,339.36 by 2,086.56 um
in a die of 3,508.32 by 2,192.40 um. Route-05 fits it at 51.65% (1.4413 mm2 of cells), eco-01 at
51.89% (1.4582 mm2), eco-05 at 52.52% (1.5022 mm2) and route-08 at 52.61% (1.5086 mm2). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures come from the runs named in the last column (records in `runs/`): route-08, `make signoff`
from a clean checkout of commit 95ed6d1 (its views and sign-off from 6408ac5), with its timing ECO
on sign-off's extraction of its routed database and one full sign-off run of every group; eco-05,
the timing ECO of commit b67bd03 on route-06's routed database, whose sign-off groups each ran in
their own output folder, and the runs before it, for comparison.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Completions per 1,000 cycles, peak load | at least 990 | 1,000 | bench `test=workload` |
| Dispatches per 1,000 cycles, peak load | at least 990 | 1,000 | bench `test=workload` |
| Completion to dispatch, uncontended | at most 14 cycles | 14 (13 for the first four slots) | bench `test=latency` |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench` |
| Coverage, lines and branches | 90% each | 99.51% and 99.28%, with only unreachable defaults left | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the survivors are explained in the specification | `make mutants` |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | -0.782 ns, 625 of 21,520 endpoints and -116.5 ns in all, functional and memory-test modes (before route-08's ECO: -2.629 ns on sign-off's extraction; eco-05: -0.829 ns; route-06 before its ECO: -2.221 ns; route-03, bank rows: -8.652 ns) | route-08 |
| Hold, every corner | met | met in every mode at every corner, the least +0.005 ns at the fast corner (eco-05: -0.043 ns in the shift mode at one scan input; route-06 before its ECO: -0.253 ns at memory data inputs) | route-08 |
| Slew and load | Liberty limits | 13 pins over the slew limit, all memory data inputs, and 9 over the load limit, slow corner (eco-05: 37 and 15; route-06: 112 and 13) | route-08 |
| Cells | about 32,000 | 56,492 logic cells in the synthesized netlist, buffers and ties aside, with a 32-entry queue | logic-01, route-02 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um, core 3,339.36 by 2,086.56 um, fixed at RTL freeze; 52.61% after the ECO (1.5086 mm2 of cells, 2.1573 mm2 of macros, 6.9678 mm2 of core) | route-08, `make clock-figures` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `scripts/check_floorplan.py` |
| Routing | no marker, no open or short | one short on Metal2 between _038388_ and _038496_ (2 markers), left by the ECO's routing after its antenna rounds; no open, macro checks pass (eco-05: no marker); since commit 819b57f the flow routes such nets again, not yet run to its end | route-08 |
| DRC and LVS | no error, no waiver | DRC passes with the kit's main rules, as a release run takes them for a block of over 10,000 cells (eco-05 passed the extra rules too, in 6,984 s); LVS fails on the routing row's short and passes otherwise; memories as black boxes, density not checked by sign-off | route-08, eco-05 |
| Antennas | none | none after the ECO's routing and its two antenna rounds (147 diodes), and sign-off's antenna rule passes | route-08 |
| Power, peak workload | (no limit) | 135.3 mW at the typical corner, 62.2 mW of it in the memories and 38.8 mW in the clock network | route-08 |
| Static IR drop per rail at the workload's current | at most 1.6% (2% at 1.25 times) | 0.72% VDD, 0.78% VSS | route-08 |
| Electromigration at 1.25 times peak | under half the LEF limits | every wire and via passes, the worst a VDD Metal1 rail at 79% (eco-05: 77%) | route-08, `make current-density` |
| Taps and bands from the load map | each tap wide enough | largest tap 29.0 mA at 1.25 times, needing 3.9 um of TopMetal1 and 41 TopVia1 cuts against the 8 um taps; balanced positions within 3% of the placed ones | route-08, `make grid-load-map` |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch, on the routed wires | route-08, `make clock-trunk` |
| Clock skew, registers' arrival spread | within sign-off's window | 1.352 ns slow, 0.657 ns fast on the routed wires, the latest registers behind chains of far-sink buffers (eco-05: 1.373 and 0.675) | route-08, `make clock-figures` |
| Memory clock lead, fast corner | at least 0.35 ns | not kept: memory clocks balanced by setup slack, least lead -0.300 ns on global-route parasitics (route-08; route-05: -0.365 ns) | route-08 |
| Scan | full scan, eight chains within one flop | 9,640 scan flops in eight chains of 1,205, ring segment first in chain 0; shift through all chains passes on the final netlist | route-08, `make scan-chains`, `make scan-shift` |
| Equivalence, RTL match, structure, crossings | pass | pass on the final netlist | route-08 |
| Clock slew and port skew | 150 ps, 0.5 ns window | clock slew met, 118 ps at the worst register; port skew met, 0.213 ns at the slow corner at u_intake.arrival_task[9], which the tree step moved off a chain of five far-sink buffers since commit 95ed6d1 (eco-05: 0.795 ns) | route-08 |
| Memory BIST on the final netlist | passes | passes, with every other bench run, on the synthesized and the final netlist from four starts (gatesim 24 of 24) | route-08 |

## Use

The project needs the `signoff` command installed on the machine, which is the project's sign-off,
together with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run`
installs docutils from PyPI where it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI set: the documents render, the floorplan, scan and reset checkers refuse their bad cases, the four-state reset check on the RTL, lock, design, bench and mutants through `signoff`, the flow through placement with its checks in every mode and the scan chains, and `signoff run --early` on the placed database; `.ci/run` runs the bench half and the placement half side by side, 7 to 13 minutes in a clean clone |
| `make bench` | every testbench run on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, placement with scan stitching and setup repair, in `build/flow` |
| `make cts`, `make route`, `make finish`, `make eco`, `make views` | clock tree with memory clock chains, far-sink buffers, timing repair and shift-mode hold repair, routing, GDS, the timing ECO on sign-off's extraction of the routed database (flow variant `eco`), the nets of the router's leftover markers routed again (flow variant `final`, which sign-off and the own checks read), and the hand-off views in `build/views` (GDS, LEF, netlist, Liberty and SPEF at each corner, SDC of each mode) |
| `make signoff` | the hand-off views, then every sign-off check (outside CI); after a change that moves the main figures, `signoff run signoff/yeovil_tsu.toml --record` writes them to `runs/signoff.csv`, which is committed as the tool writes it |
| `make scan-chains`, `make scan-shift` | chain structure and balance, and a shift simulation through all eight chains, on the final netlist |
| `make xcheck` | four-state simulation (Icarus) showing no control output unknown after reset |
| `make clock-trunk`, `make clock-figures` | the clk trunk's width from the pin to the first branch, and utilization, skew and insertion delay per corner, on the final database |
| `make current-density`, `make grid-load-map` | supply current density at 1.25 times against half the LEF limits, and tap sizes from the power run's load map, both from a sign-off run's output (`SIGNOFF_OUT`) |
| `make power-report` | the electromigration and IR report at 1.25 times: each rail's drop with its map, current density with the worst segments and vias, and each tap's current, from a sign-off run's output (`SIGNOFF_OUT`, `FINAL_ODB`) into `build/power` (`POWER_OUT`) |
| `make views-readback` | the LEF and each corner's Liberty read into a fresh OpenROAD session around a top of the block's ports, the LEF's pins, taps and obstructions checked, every pin routed from the top's edge, and each port's timing set beside the flat netlist's with that corner's SPEF (views-01: within 0.014 ns, against 0.02) |
| `make own-cases` | every own layout check, and the views read-back, on its committed failing case |
| `make picture` | the layout picture from the final GDS |
| `make cases` | regenerates the test inputs in `tests/cases/` from the reference model |
| `make unit-cells` | cell and flop count of each unit |

`build/` holds every generated file and can be a link to a cache folder. Each stage saves its database there, and a stage runs again only when one of its inputs changed after its results were saved: the top-level make first dates each committed, unedited file by the last commit that changed it (`scripts/restore_mtime.py`), and removes a saved stage that is older than a hook, setting, constraint or RTL file that it or an earlier stage reads (`scripts/stale_stages.py`, since the flow's own make knows few of them), so a new checkout over a kept build folder goes on from the last saved stage that is still current.

## Documents

- `doc/specification.rst`: units, pipeline, memories, clocks, modes, floorplan, power grid and test.
- `doc/interface.rst`: ports, ring frames, registers, word formats and every rule a test needs.
- `doc/integration.rst`: integration notes: pins, supply taps, clock insertion, port timing, views, BIST, scan and open items.
- `doc/design_review.rst`: review findings and the tests or runs that cover them.
- `runs/`: the run table and records.
