# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz, with the
memories in two columns along the west and east edges and all logic between them.

![route-08, final variant: memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

## Status

The design is **not signed off**, and release 1.0 has not been made. The best routed database is
route-08's final variant: `make signoff` from a clean checkout of commit 95ed6d1 to the routed
base layout, its timing ECO on sign-off's extraction, and the marker stage of commit fde9f53, run
with the views and the full sign-off from a clean clone of commit 241fa3c. That sign-off ended
SIGNOFF FAIL on the routing and LVS rows of `signoff/pending` alone, under which nothing failed any
more, and with slack and electrical open. Commit 79780b3 removes those two rows, and a second
full sign-off of the same layout with `--record` from a clean clone of commit 994f992 ended
SIGNOFF OPEN: 27 groups pass, slack and electrical stand in `signoff/pending` with their figures,
and `runs/signoff.csv` holds the figures it wrote.

Open:

- Setup misses by 0.757 ns at the slow corner at 622 endpoints in the ready queue, where registers
  behind clock gates are clocked up to 0.62 ns before the registers that launch into them.
- 13 memory data inputs break the macros' slew limit and 9 pins their load limit, on the
  configuration write bus and behind the ECO's long-wire buffers.
- The clock tree has been reworked since route-08 (commit 28d5130, `doc/specification.rst`, Clock
  tree): buffers every 300 um with level balancing, leaf and far-sink balance against the median,
  and a chain for each memory port, with the old patch steps removed. On route-08's placement the
  tree step gives a register spread of 0.51 ns at the slow corner against 1.728 ns, by estimate
  (cts-06, cts-07), but 1.456 ns on global-route parasitics, where a few leaves in the east
  channels lose up to 1.3 ns on detoured nets (groute-05). It has not been routed or signed off
  yet, and its worst endpoints are the ready queue's clock gate enables (-1.19 ns after the tree
  step, cts-07).
- A `make signoff` from an empty build folder took about 9.5 hours in route-08 on this kind of
  machine, against the 5 hours that a release rebuild must fit in. The largest cost, the load
  repair after global routing (4,771 s), came from the router's overflow loop legalizing the whole
  design 45 times; since commit 78d7683 the repair runs with overflow allowed and the incremental
  route after it checks it, 684 s on route-08's tree (groute-04); the whole hook took 3,952 s on the reworked tree (groute-06) against route-08's 8,696 s, and gave back 0.1 ns after its setup repair where route-08 gave back 0.7 ns. The same loop reroutes nets whose
  cells did not change longer after the setup and hold repairs, where the repairs no longer see
  them (groute-04: `u_xbar.capture[11]` from +0.238 to -0.543 ns; route-08 lost 0.7 ns of worst
  slack there). That is not fixed yet.
- On groute-06's global routes, 404 of the 535 failing endpoints launch from four leaves behind
  tree nets whose routes go round the east channels' macros (one routed 2.3 times its half
  perimeter, 0.88 ns of wire). Since commit 1b3ee86 the global-route hook balances the leaves again
  on the routes' parasitics, with delays at clock gates whose leaves all come early: register
  spread on the routes 0.641 ns against 1.456, setup repair end -0.589 ns against -0.785, after the
  hook -0.917 ns and -87.6 ns of TNS against -0.882 and -133.1 (groute-07, not routed yet).
- The timing ECO's load repair keeps the flow's margins and runs again after its hold repair since
  commit 881e012, for the slew and load misses; it runs first in route-09, a `make signoff` from a
  clean checkout of commit 8810c22 into an empty build folder, started for release 1.0 and still
  running at this commit: -1.292 ns, hold -0.158 ns and a register spread of 1.244 ns after its
  global-route step, and -3.110 ns on sign-off's extraction of its routed base layout before the
  ECO (route-08 there: -2.629 ns), 4 h 59 min from the start (`runs/route-09.rst`).

## Targets

Figures come from route-08's final variant and its sign-off (commit 241fa3c over route-08's build
folder) unless the last column names another run. Records are in `runs/`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Completions and dispatches per 1,000 cycles, peak load | at least 990 each | 1,000 and 1,000 | bench `test=workload`, 3ba0f67 |
| Completion to dispatch, uncontended | at most 14 cycles | 14 (13 for the first four slots) | bench `test=latency`, 3ba0f67 |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench`, 3ba0f67 |
| Coverage, lines and branches | 90% each | 99.51% and 99.28%, only unreachable defaults left | `make coverage`, 3ba0f67 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; survivors explained in the specification | `make mutants`, 3ba0f67 |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | **open**: -0.757 ns, 622 of 21,520 endpoints, -116.1 ns in all, functional and memory-test modes | route-08 final, 241fa3c |
| Hold, every mode and corner | met | met | route-08 final, 241fa3c |
| Slew and load | Liberty limits | **open**: 13 pins over the slew limit (memory data inputs) and 9 over the load limit, slow corner | route-08 final, 241fa3c |
| Cells | about 32,000 (an estimate) | 56,492 logic cells in the synthesized netlist, buffers and ties aside (size check passes, at most 96,000); 49,369 cells by unit, 8,873 of them in the parked-priority lists; corrected estimate about 56,500 | `runs/cells.rst`, 8207650 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um (7,691,641 um2, goal at most 7,692,000), core 3,339.36 by 2,086.56 um; 52.61% after the ECO | route-08, `make clock-figures` |
| Routing | no marker, open or short | none | route-08 final, 241fa3c |
| DRC and LVS | no error, no waiver | pass; DRC with the kit's main rules, as a release run takes them for a block of over 10,000 cells; memories as black boxes | route-08 final, 241fa3c |
| Antennas | none | none | route-08 final, 241fa3c |
| Power, peak workload | (no limit) | 135.3 mW at the typical corner | route-08 ECO, 819b57f |
| Static IR drop per rail | at most 1.6% (2% at 1.25 times) | 0.72% VDD and 0.78% VSS; 10.83 mV and 11.66 mV at 1.25 times against 24 mV | power-01, ce1d2c3 |
| Electromigration at 1.25 times peak | under half the LEF limits | every supply wire and via passes, the worst a VDD Metal1 rail at 79%; largest tap 28.5 mA | power-01, ce1d2c3 |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch | route-08, `make clock-trunk` |
| Register clock arrival spread | at most 0.40 ns at the slow corner, routed | **open**: 1.352 ns slow, 0.657 ns fast on route-08's routed wires; the reworked tree 0.514 ns slow by estimate after its tree step and 1.456 ns on global-route parasitics, 98% of the registers within 0.46 ns | route-08, cts-06 (2ac221f), groute-05 |
| Clock slew and port skew | 150 ps, 0.5 ns window | met | route-08 final, 241fa3c |
| Scan | full scan, eight chains within one flop | 9,640 scan flops in eight chains of 1,205; shift through all chains passes | route-08, `make scan-chains`, `make scan-shift` |
| Equivalence, structure, crossings | pass | pass on the final netlist | route-08 final, 241fa3c |
| Memory BIST on the final netlist | passes | passes (gatesim 24 of 24) | route-08 final, 241fa3c |
| Hand-off views read back | within tolerance | port timing within 0.014 ns of the flat netlist at the slow corner and 0.003 ns at the fast, against 0.02 | views-01, route-08 ECO views |

## Use

The project needs the `signoff` command installed on the machine, which is the project's sign-off,
together with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run`
installs docutils from PyPI where it is missing.

Known fault of the tool, not worked round in the design: signoff 1.6d's mutants check can fail to
start a bench run with 'Text file busy', since it starts each run's limit script while its other
threads start processes (seen once in CI, in the unmutated runs). When that is the only thing that
stopped CI's bench set, `make bench-ci` runs the mutants check once more and takes its verdict
(`scripts/tool_race.py`, which refuses its committed cases with a real miss).

| Command | What it does |
|---|---|
| `make test` | the CI set: the documents render, the floorplan, scan and reset checkers refuse their bad cases, the four-state reset check on the RTL, lock, design, bench, coverage and mutants through `signoff`, the flow through placement with its checks in every mode and the scan chains, and `signoff run --early` on the placed database; `.ci/run` runs the bench half and the placement half side by side (ci-01: 29 minutes on four processors) |
| `make bench` | every testbench run on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, placement with scan stitching and setup repair, in `build/flow` |
| `make cts`, `make route`, `make finish`, `make eco`, `make views` | clock tree with its leaf and far-sink balance and a clock chain for each memory port, timing repair and shift-mode hold repair, routing, GDS, the timing ECO on sign-off's extraction of the routed database (flow variant `eco`), the nets of the router's leftover markers routed again (flow variant `final`, which sign-off and the own checks read), and the hand-off views in `build/views` (GDS, LEF, netlist, Liberty and SPEF at each corner, SDC of each mode) |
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
