# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz.

![Routed design (eco-05, route-06 after the timing ECO): memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

The design is **not signed off**. The full-size RTL passes every testbench run, and the flow takes
it through scan stitching, the clock tree, global and detailed routing, antenna repair and a timing
ECO on the routed database to a GDS with zero router markers and no antenna violation (eco-05, on
route-06's routed database). The sixteen memories stand in two columns along the west and east
edges, and all logic lies in one region between them. Sign-off's layout, timing, logic,
gate-level, power, IR, LVS and DRC checks pass on that database, each group run in its own
folder, except slack, electrical and clocks. Setup misses by 0.829 ns at the slow corner at 724 endpoints (2.221 ns before the ECO),
mostly in the ready queue and at clock-gate enables that the repairs before routing left out; hold
is met in the functional and memory-test modes and misses by 43 ps at one scan input in the shift
mode; 37 pins break their slew limit and 15 their load limit; and one port register is clocked
0.79 ns after the port registers' mean, behind a chain of far-sink clock buffers. `signoff/pending` lists the open
items with their figures and causes.

No `make signoff` from a clean checkout has yet run to the end. route-08, the first, runs commit
95ed6d1 (port registers moved off the far-sink chains, DRC with the kit's main rules as at a
release) on a machine on which each single-threaded step takes 2.3 to 2.5 times as long as before:
it reached global routing with -1.350 ns after the hook's repairs and a routed GDS of the base
layout in 5 h 36 min (zero router markers, no antenna violation), and was in the timing ECO when its
record was written, with no sign-off figure yet. A build folder kept over a new checkout goes on from its last saved stage
(below), so a later `make signoff` over route-08's folder starts where it stopped.

The RTL is frozen. The outline is fixed from route-03's cell area after routing (1.4662 mm2 of
cells and 2.1573 mm2 of macros) at 52% utilization and 1.6 to 1: a core of 3,339.36 by 2,086.56 um
in a die of 3,508.32 by 2,192.40 um. Route-05 fits it at 51.65% (1.4413 mm2 of cells), eco-01 at
51.89% (1.4582 mm2) and eco-05 at 52.52% (1.5022 mm2). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures come from the runs named in the last column (records in `runs/`): route-06 at commit
ae77b69, and eco-05, the timing ECO of commit b67bd03 on route-06's routed database (eco-04, the
ECO of d7b8f1a on the same database, route-05 at 9359ae1 and its ECO eco-01 for comparison). Sign-off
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
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | -0.829 ns, 724 of 21,520 endpoints and -150.9 ns in all, functional and memory-test modes (route-06 before the ECO: -2.221 ns; eco-04: -2.151 ns; eco-01: -2.449 ns; route-03, bank rows: -8.652 ns) | eco-05 |
| Hold, every corner | met | met in the functional and memory-test modes; -0.043 ns at the slow corner in the shift mode from scan_in[0] to the ring's reset synchronizer, 1 endpoint (route-06 before the ECO: -0.253 ns at memory data inputs) | eco-05 |
| Slew and load | Liberty limits | 37 pins over the slew limit and 15 over the load limit, slow corner (route-06: 112 and 13; eco-04: 21 and 9) | eco-05 |
| Cells | about 32,000 | 56,492 logic cells in the synthesized netlist, buffers and ties aside, with a 32-entry queue | logic-01, route-02 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um, core 3,339.36 by 2,086.56 um, fixed at RTL freeze; 52.52% after the ECO (1.5022 mm2 of cells, 2.1573 mm2 of macros, 6.9678 mm2 of core) | eco-05, `make clock-figures` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `scripts/check_floorplan.py` |
| Routing | no marker, no open or short | 0 router markers after the ECO's routing and its antenna round; sign-off's routing and macro checks pass | eco-05 |
| DRC and LVS | no error, no waiver | both pass, with the kit's extra rules (DRC 6,984 s); memories as black boxes, density not checked by sign-off (eco-04 passes both too); from commit 95ed6d1 the configuration runs the main rules only, as a release run does for a block of over 10,000 cells, to save about 80 minutes of each full sign-off | eco-05, eco-04 |
| Antennas | none | none after the ECO's routing, and sign-off's antenna rule passes | eco-05 |
| Power, peak workload | (no limit) | 135.6 mW at the typical corner, 62.2 mW of it in the memories and 39.2 mW in the clock network | eco-05 |
| Static IR drop per rail at the workload's current | at most 1.6% (2% at 1.25 times) | 0.75% VDD, 0.79% VSS | eco-05 |
| Electromigration at 1.25 times peak | under half the LEF limits | every wire and via passes, the worst a VDD Metal1 rail at 77% | eco-05, `make current-density` |
| Taps and bands from the load map | each tap wide enough | largest tap 29.1 mA at 1.25 times, needing 3.9 um of TopMetal1 and 42 TopVia1 cuts against the 8 um taps; balanced positions within 3% of the placed ones | eco-05, `make grid-load-map` |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch, on the routed wires | eco-05, `make clock-trunk` |
| Clock skew, registers' arrival spread | within sign-off's window | 1.373 ns slow, 0.675 ns fast on the routed wires, the latest registers behind chains of far-sink buffers (eco-01: 0.764 and 0.472) | eco-05, `make clock-figures` |
| Memory clock lead, fast corner | at least 0.35 ns | not kept: memory clocks balanced by setup slack, least lead -0.365 ns on global-route parasitics (route-05), -0.262 ns after route-06's tree | route-05, route-06 |
| Scan | full scan, eight chains within one flop | 9,640 scan flops in eight chains of 1,205, ring segment first in chain 0; shift through all chains passes on the final netlist | eco-05, `make scan-chains`, `make scan-shift` |
| Equivalence, RTL match, structure, crossings | pass | pass on the final netlist | eco-05 |
| Clock slew and port skew | 150 ps, 0.5 ns window | clock slew met (eco-01: 387 ps at 13 registers); port skew 0.795 ns at the slow corner at u_intake.arrival_task[9], behind five far-sink buffers, 1 of 82 port registers; from commit 95ed6d1 the tree step hangs the two such registers on a chain from a leaf buffer's input (route-08, 0.148 ns from the mean by the step's estimate; no sign-off figure yet) | eco-05, route-08 |
| Memory BIST on the final netlist | passes | passes, with every other bench run, on the synthesized and the final netlist from four starts (gatesim 24 of 24) | eco-05 |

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

`build/` holds every generated file and can be a link to a cache folder. Each stage saves its database there, and a stage runs again only when one of its inputs changed after its results were saved: the top-level make first dates each committed, unedited file by the last commit that changed it (`scripts/restore_mtime.py`), and removes a saved stage that is older than a hook, setting, constraint or RTL file that it or an earlier stage reads (`scripts/stale_stages.py`, since the flow's own make knows few of them), so a new checkout over a kept build folder goes on from the last saved stage that is still current.

## Documents

- `doc/specification.rst`: units, pipeline, memories, clocks, modes, floorplan, power grid and test.
- `doc/interface.rst`: ports, ring frames, registers, word formats and every rule a test needs.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the tests or runs that cover them.
- `runs/`: the run table and records.
