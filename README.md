# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz, with the
memories in two columns along the west and east edges and all logic between them.

![route-08, final variant: memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

## Status

The design is **not signed off**. Release 1.0 is route-09 (`runs/route-09.rst`): `make signoff`
from a clean checkout of commit 8810c22 into an empty build folder, whose base stages ran through
in one session and whose ECO, final variant, views and sign-off ran in the next from the same clone
and folder. Its sign-off ended SIGNOFF FAIL: 24 groups passed (DRC, LVS with the kit's memories as
black boxes, routing, antennas, IR, mutants, and gate-level simulation with the memory BIST march,
24 of 24, among them), and these failed or stayed open:

- **equiv, rtl and crossings fail**: the tree step's far-sink chains hung one ring_clk register, the ring
  station's reset synchronizer `u_ring.u_station.u_reset_sync.release_stage[1]`, on clk's tree, so
  the final netlist clocks it from clk. Fixed in the flow by commit 5a2a159 (far-sink chains only for
  registers of clk); no run has used the fix yet. The release's netlist has this fault.
- **setup open**: -1.541 ns at the slow corner, 639 of 21,520 endpoints, -160.1 ns in all, functional
  and memory-test modes (route-08's final variant: -0.757 ns). Hold is met in every mode and corner.
- **slew and load open**: 30 pins over their slew limit at the slow corner (worst a crossbar memory's
  `A_BIST_ADDR[3]`, 2.154 ns against 0.595) and 10 over their load limit (worst an ECO long-wire
  buffer, 519.8 fF against 300).
- Electromigration and the IR report at 1.25 times have not been checked on the released layout
  (`make power-report` and `make grid-load-map` were not run on route-09).
- The views' read-back misses its 0.02 ns tolerance on the ring input ports (up to 0.033 ns) at the
  slow corner and on 13 items at the fast corner.
- The register clock spread on the routed wires is 0.714 ns at the slow corner against the 0.40 aim.
- `make signoff` from an empty folder took about 9.5 hours of run time before sign-off, against 5.
- The record check fails, since its figures moved from route-08's recorded ones; the run was not
  made with `--record`.

Since the release's commit: commit 1b3ee86 balances the clock leaves again on the global routes
(register spread on the routes 0.707 ns against 1.244 on route-09's tree, route-10), and commit
acc49f1 holds every net to 1.0 ns of slew in the load repair after global routing, which ends the
setup repair there at -0.258 ns against -1.221 (route-11, `runs/route-10.rst`). Neither has been
through a routed and signed-off run: route-10's routed base layout read -3.690 ns on sign-off's
extraction (route-09: -3.110), through the same weak gates into long nets that acc49f1 targets,
and route-11 was in detailed routing's antenna rounds at this commit.

## Targets

Figures come from release 1.0, route-09's final variant and its sign-off (commit 8810c22), where the
last column names route-09; other rows name the run and commit they come from. Records are in
`runs/`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Completions and dispatches per 1,000 cycles, peak load | at least 990 each | 1,000 and 1,000 | bench `test=workload`, 3ba0f67 |
| Completion to dispatch, uncontended | at most 14 cycles | 14 (13 for the first four slots) | bench `test=latency`, 3ba0f67 |
| Bench runs on the RTL | all pass | 12 of 12 | `make bench`, 3ba0f67 |
| Coverage, lines and branches | 90% each | 99.51% and 99.28%, only unreachable defaults left | `make coverage`, 3ba0f67 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; survivors explained in the specification | `make mutants`, 3ba0f67 |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | **open**: -1.541 ns, 639 of 21,520 endpoints, -160.1 ns in all, functional and memory-test modes | route-09, 8810c22 |
| Hold, every mode and corner | met | met | route-09, 8810c22 |
| Slew and load | Liberty limits | **open**: 30 pins over the slew limit (memory BIST and data inputs) and 10 over the load limit, slow corner | route-09, 8810c22 |
| Cells | about 32,000 (an estimate) | 56,492 logic cells in the synthesized netlist, buffers and ties aside (size check passes, at most 96,000); 49,369 cells by unit, 8,873 of them in the parked-priority lists; corrected estimate about 56,500 | `runs/cells.rst`, 8207650 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um (7,691,641 um2, goal at most 7,692,000), core 3,339.36 by 2,086.56 um; 52.55% after the ECO | route-09, `make clock-figures` |
| Routing | no marker, open or short | sign-off's routing check passes; the marker stage left one Metal2 spacing marker of the router's own checker | route-09, 8810c22 |
| DRC and LVS | no error, no waiver | pass; DRC with the kit's main rules, as a release run takes them for a block of over 10,000 cells; memories as black boxes | route-09, 8810c22 |
| Antennas | none | none | route-09, 8810c22 |
| Power, peak workload | (no limit) | 135.3 mW at the typical corner | route-08 ECO, 819b57f |
| Static IR drop per rail | at most 1.6% (2% at 1.25 times) | sign-off's IR check passes; **not checked** at 1.25 times on the released layout (`make power-report` not run on route-09) | route-09, 8810c22 |
| Electromigration at 1.25 times peak | under half the LEF limits | **not checked** on the released layout (`make power-report` and `make grid-load-map` not run on route-09); sign-off's IR check reads drop, not current density | route-09, 8810c22 |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch | route-09, `make clock-trunk` |
| Register clock arrival spread | at most 0.40 ns at the slow corner, routed | **open**: 0.714 ns slow, 0.344 ns fast on the routed wires | route-09, `make clock-figures` |
| Clock slew and port skew | 150 ps, 0.5 ns window | met | route-09, 8810c22 |
| Scan | full scan, eight chains within one flop | 9,640 scan flops in eight chains of 1,205; shift through all chains passes | route-09, `make scan-chains`, `make scan-shift` |
| Equivalence, structure, crossings | pass | **fail**: equivalence, RTL and crossings, one ring_clk register clocked from clk (fixed by 5a2a159, not rerun); structure passes | route-09, 8810c22 |
| Memory BIST on the final netlist | passes | passes (gatesim 24 of 24) | route-09, 8810c22 |
| Hand-off views read back | within tolerance | **open**: ring input ports up to 0.033 ns from the flat netlist at the slow corner, 13 items over 0.02 ns at the fast (views-01 on route-08: 0.014 and 0.003 ns) | route-09, `make views-readback` |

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
| `make signoff` | the hand-off views, then every sign-off check, then every own check below on the same layout (scan chains and shift, four-state reset, clock trunk and figures, supply report and tap loads, views read-back); it fails when the command or any own check fails (outside CI); after a change that moves the main figures, `signoff run signoff/yeovil_tsu.toml --record` writes them to `runs/signoff.csv`, which is committed as the tool writes it |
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
