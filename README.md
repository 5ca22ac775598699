# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz.

![Placed design, cells coloured by unit](runs/place-05.png)

The design is **not signed off**. The full-size RTL passes every testbench run. The flow takes it
through scan stitching, the clock tree and global routing with zero overflow (route-01); detailed
routing of the current RTL had not finished, so there is no GDS of it and `signoff run` has not
been run on a routed database. On the clock-tree database, sign-off's size, structure,
equivalence, RTL and crossing checks pass (logic-01). `signoff/pending` lists the open items with their figures and causes.

## Targets

Figures come from the runs named in the last column (records in `runs/`).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Completions per 1,000 cycles, peak load | at least 990 | 1,000 | bench `test=workload` |
| Dispatches per 1,000 cycles, peak load | at least 990 | 1,000 | bench `test=workload` |
| Completion to dispatch, uncontended | at most 14 cycles | 14 (13 for the first four slots) | bench `test=latency` |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench` |
| Coverage, lines and branches | 90% each | 99.51% and 98.92% | `make coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `make mutants` |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | -0.293 ns, TNS -0.6 ns after the tree; not routed | cts-04 |
| Hold, fast corner | met | +0.050 ns after the tree in the functional and shift modes; -0.650 ns after global routing | cts-04, route-01 |
| Cells | about 32,000 | 56,492 logic cells in the synthesized netlist, buffers and ties aside, with a 32-entry queue | logic-01 |
| Outline and utilization | 1.6 to 1, 52% | 1.6 to 1, 54% after placement, 56% after the tree | place-06, cts-04 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | `scripts/check_floorplan.py` |
| Static IR drop per rail at 1.25 times peak | at most 2% | not run | |
| Electromigration at 1.25 times peak | under half the LEF limits | not run | `scripts/current_density.py` |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch | cts-04 |
| Memory clock lead, fast corner | at least 0.35 ns | not kept: memory clocks balanced by setup slack, -0.324 to +0.202 ns | cts-04 |
| Scan | full scan, eight chains within one flop | 9,640 scan flops in eight chains of 1,205, ring segment first in chain 0 | place-06, `make scan-chains` |
| Memory BIST on the final netlist | passes | passes on the RTL | bench `test=mbist` |

## Use

The project needs the `signoff` command installed on the machine, which is the project's sign-off,
together with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run`
installs docutils from PyPI where it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI set: the documents render, the floorplan, scan and reset checkers refuse their bad cases, the four-state reset check on the RTL, lock, design, bench and mutants through `signoff`, the flow through placement with its checks in every mode and the scan chains, and `signoff run --early` on the placed database; `.ci/run` runs the bench half and the placement half side by side, 16.8 minutes in a clean clone |
| `make bench` | every testbench run on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, placement with scan stitching and setup repair, in `build/flow` |
| `make cts`, `make route`, `make finish`, `make views` | clock tree with memory clock chains, timing repair and shift-mode hold repair, routing, GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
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
