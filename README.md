# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz.

![Routed design (eco-01, route-05 after the timing ECO): memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

The design is **not signed off**. The full-size RTL passes every testbench run, and the flow takes
it through scan stitching, the clock tree, global and detailed routing, antenna repair and a timing
ECO on the routed database to a GDS with zero router markers and no antenna violation (eco-01, on
route-05's routed database). The sixteen memories stand in two columns along the west and east
edges, and all logic lies in one region between them. Sign-off's layout, timing, logic,
gate-level, power, IR, LVS and DRC checks pass on that database, each group run in its own
folder, except slack, electrical and clocks: setup misses by 2.449 ns at the slow corner (2.989 ns
before the ECO), on nets that the ECO's own buffers drive without an estimate of their wire; hold
is met in the functional and memory-test modes and misses by 5 ps at one scan input in the shift
mode; 58 pins break their slew limit; and 13 register clock pins break the clock slew limit. The flow before routing
now estimates wires with sign-off's parasitics and buffers far clock pins (route-06); that run has
reached the repair after global routing and not yet a routed database. `signoff/pending` lists
the open items with their figures and causes.

The RTL is frozen. The outline is fixed from route-03's cell area after routing (1.4662 mm2 of
cells and 2.1573 mm2 of macros) at 52% utilization and 1.6 to 1: a core of 3,339.36 by 2,086.56 um
in a die of 3,508.32 by 2,192.40 um. Route-05 fits it at 51.65% (1.4413 mm2 of cells), and eco-01
at 51.89% (1.4582 mm2). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures come from the runs named in the last column (records in `runs/`): route-05 at commit
9359ae1, and eco-01, the timing ECO of commit 0aaca08 on route-05's routed database. Sign-off
figures on the routed databases come from `signoff run --only` groups, each in its own output
folder.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Completions per 1,000 cycles, peak load | at least 990 | 1,000 | bench `test=workload` |
| Dispatches per 1,000 cycles, peak load | at least 990 | 1,000 | bench `test=workload` |
| Completion to dispatch, uncontended | at most 14 cycles | 14 (13 for the first four slots) | bench `test=latency` |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench` |
| Coverage, lines and branches | 90% each | 99.51% and 99.10% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the survivors are explained in the specification | `make mutants` |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | -2.449 ns, 2,134 of 21,520 endpoints, functional and memory-test modes (route-05 before the ECO: -2.989 ns; route-03, bank rows: -8.652 ns) | eco-01 |
| Hold, every corner | met | met in the functional and memory-test modes; -0.005 ns at the first ring register's scan input in the shift mode at the fast corner, 1 endpoint (route-05: -0.062 ns at memory data inputs) | eco-01 |
| Slew and load | Liberty limits | 58 pins over the slew limit and 48 over the load limit, slow corner (route-05: 257 and 64) | eco-01 |
| Cells | about 32,000 | 56,492 logic cells in the synthesized netlist, buffers and ties aside, with a 32-entry queue | logic-01, route-02 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um, core 3,339.36 by 2,086.56 um, fixed at RTL freeze; 51.89% after the ECO (1.4582 mm2 of cells, 2.1573 mm2 of macros, 6.9678 mm2 of core) | eco-01, `make clock-figures` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `scripts/check_floorplan.py` |
| Routing | no marker, no open or short | 0 router markers after the ECO's tenth pass and its antenna round; sign-off's routing and macro checks pass | eco-01 |
| DRC and LVS | no error, no waiver | both pass, with the kit's extra rules; memories as black boxes, density not checked by sign-off (route-05 passes both too) | eco-01, route-05 |
| Antennas | none | none: one round of the repair after the ECO's routing took 26 nets to 0, and sign-off's antenna rule passes | eco-01 |
| Power, peak workload | (no limit) | 134.3 mW at the typical corner, 62.2 mW of it in the memories and 38.4 mW in the clock network | eco-01 |
| Static IR drop per rail at the workload's current | at most 1.6% (2% at 1.25 times) | 0.718% VDD, 0.765% VSS | eco-01 |
| Electromigration at 1.25 times peak | under half the LEF limits | every wire and via passes, the worst a VDD Metal1 rail at 82% | eco-01, `make current-density` |
| Taps and bands from the load map | each tap wide enough | largest tap 28.8 mA at 1.25 times, needing 3.8 um of TopMetal1 and 41 TopVia1 cuts against the 8 um taps; balanced positions within 3% of the placed ones | eco-01, `make grid-load-map` |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch, on the routed wires | eco-01, `make clock-trunk` |
| Clock skew, registers' arrival spread | within sign-off's window | 0.764 ns slow, 0.472 ns fast on the routed wires | eco-01, `make clock-figures` |
| Memory clock lead, fast corner | at least 0.35 ns | not kept: memory clocks balanced by setup slack, least lead -0.365 ns on global-route parasitics (route-05), -0.262 ns after route-06's tree | route-05, route-06 |
| Scan | full scan, eight chains within one flop | 9,640 scan flops in eight chains of 1,205, ring segment first in chain 0; shift through all chains passes on the final netlist | eco-01, `make scan-chains`, `make scan-shift` |
| Equivalence, RTL match, structure, crossings | pass | pass on the final netlist | eco-01 |
| Clock slew and port skew | 150 ps, 0.5 ns window | 387 ps at 13 registers at the typical corner; port skew passes in every mode | eco-01 |
| Memory BIST on the final netlist | passes | passes, with every other bench run, on the synthesized and the final netlist from four starts (gatesim 24 of 24) | eco-01 |

## Use

The project needs the `signoff` command installed on the machine, which is the project's sign-off,
together with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run`
installs docutils from PyPI where it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI set: the documents render, the floorplan, scan and reset checkers refuse their bad cases, the four-state reset check on the RTL, lock, design, bench and mutants through `signoff`, the flow through placement with its checks in every mode and the scan chains, and `signoff run --early` on the placed database; `.ci/run` runs the bench half and the placement half side by side, 8.5 to 13 minutes in a clean clone |
| `make bench` | every testbench run on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, placement with scan stitching and setup repair, in `build/flow` |
| `make cts`, `make route`, `make finish`, `make eco`, `make views` | clock tree with memory clock chains, far-sink buffers, timing repair and shift-mode hold repair, routing, GDS, the timing ECO on sign-off's extraction of the routed database (flow variant `eco`, which sign-off and the own checks read), and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | the hand-off views, then every sign-off check (outside CI) |
| `make scan-chains`, `make scan-shift` | chain structure and balance, and a shift simulation through all eight chains, on the final netlist |
| `make xcheck` | four-state simulation (Icarus) showing no control output unknown after reset |
| `make clock-trunk`, `make clock-figures` | the clk trunk's width from the pin to the first branch, and utilization, skew and insertion delay per corner, on the final database |
| `make current-density`, `make grid-load-map` | supply current density at 1.25 times against half the LEF limits, and tap sizes from the power run's load map, both from a sign-off run's output (`SIGNOFF_OUT`) |
| `make own-cases` | every own layout check on its committed failing case |
| `make picture` | the layout picture from the final GDS |
| `make cases` | regenerates the test inputs in `tests/cases/` from the reference model |
| `make unit-cells` | cell and flop count of each unit |

`build/` holds every generated file and can be a link to a cache folder.

## Documents

- `doc/specification.rst`: units, pipeline, memories, clocks, modes, floorplan, power grid and test.
- `doc/interface.rst`: ports, ring frames, registers, word formats and every rule a test needs.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the tests or runs that cover them.
- `runs/`: the run table and records.
