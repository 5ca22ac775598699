# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz, with the
memories in two columns along the west and east edges and all logic between them.

![route-14, final variant: memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

## Status

The design is **not signed off**. The current layout is route-14 (`runs/route-14.rst`): the RTL of
commit 8475eb6, with the three mends of the ring command reply, the ready path's arrivals and the
parked entry, laid out from an empty build folder by route-12 (`runs/route-12.rst`) through the
base layout, the timing ECO and the marker stage, then taken through the closing rounds of commit
fd6c1b4 (`flow/eco_closing.tcl`), which judge and repair the routed layout on sign-off's own
extraction after every routing, give each memory pin over its slew or load limit a buffer of its
own, and end when hold, setup, slew and load are met or after three repairs. Release 1.1 is
route-14; release 1.0 was route-09. `make signoff` at commit c8d1a67 ended SIGNOFF OPEN: 28 groups
passed, among them equivalence, RTL and crossings (which failed on route-09's netlist), slew and
load in every mode and corner, DRC, LVS with the kit's memories as black boxes, routing, antennas,
IR, mutants, and gate-level simulation with the memory BIST march, 24 of 24; every own check
passed. Hold is met in every mode at every corner (worst +0.031 ns). One item stays open, listed
in `signoff/pending`:

- **setup open**: -0.176 ns at the slow corner, 12 of 21,522 endpoints, -0.688 ns in all, functional
  and memory-test modes; the worst path is a descriptor word's SEC-DED check and the ready queue's
  order compare in one cycle, 33 cells deep. Each closing round's repair reaches about -0.06 ns on
  its own timing, and the clk trunk, routed anew in each round, moves the result by about 0.1 ns.

Also open: the register clock spread on the routed wires is 0.833 ns at the slow corner against the
0.40 aim, and a rebuild from an empty folder took about 5 h 2 min of run time to the final GDS in
route-12 and route-14 against the aim of about 5 hours, with the views, sign-off and the own checks
about 35 minutes more; route-15's stages ran longer (below).

route-13 (`runs/route-13.rst`) is the same layout through the closing rounds of commit f7f07a8,
which ended on hold alone: setup -0.132 ns on the same 12 endpoints, 18 memory inputs over their
slew limit and one memory output over its load limit.

Since commit 9b1ac39 the closing rounds' setup repair puts in no buffers, and a round that the
resizer stops with RSZ-0074 (a net's global route that misses some of its loads) ends the rounds
with the layout that it read, its status file saying so, while any other error in a round stops
the flow. With the rounds of commit fd6c1b4, `make signoff` from a clean checkout of commit ac470fb
stopped in a round's setup repair with RSZ-0074 on other machines, after the repair had buffered a
net. The figures here are route-14's, made with those rounds. No sign-off of a layout made with
the rounds of commit 9b1ac39 is recorded yet: route-15 (`runs/route-15.rst`), `make signoff` from
an empty folder with them, ran the base layout, the timing ECO, the marker stage, its first closing round with that
round's marker stage, and its second round's judgement, repairs and routing, both rounds without
an error, and was stopped in the second round's marker stage, 5 h 49 min after it began, before
its final variant and its sign-off.

route-15 also shows that the flow's layouts are not repeatable from run to run: with the same
inputs as route-12, its detailed routing on 12 threads ended at 8,208,012 um of wire against
route-12's 8,207,951 um, and sign-off's extraction of the base read -1.330 ns against -1.250 ns.
A machine therefore reaches route-14's figures only to within such differences. route-15's stages
also took longer than route-12's: 4 h 15 min to the marker stage against 3 h 10 min, and 1 h 5 min
for its first closing round with its marker stage, against route-14's 1 h 52 min for all its
rounds and the final GDS.

No script or patch of an earlier ECO or metal change is kept outside the build: the timing ECO,
the marker stage and the closing rounds are all stages of `make`.

## Targets

Figures come from route-14's final variant and its sign-off (`make signoff` at commit c8d1a67 on
the layout of commits 8475eb6 and fd6c1b4), where the last column names route-14; other rows name
the run and commit they come from. Records are in `runs/`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Completions and dispatches per 1,000 cycles, peak load | at least 990 each | 1,000 and 1,000 | sign-off's bench, `test=workload`, route-14, c8d1a67 |
| Completion to dispatch, uncontended | at most 14 cycles | 14 | sign-off's bench, `test=latency`, route-14, c8d1a67 |
| Bench runs on the RTL | all pass | 16 of 16 | route-14, c8d1a67 |
| Coverage, lines and branches | 90% each | 99.52% and 99.28%, only unreachable defaults left | route-14, c8d1a67 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; survivors explained in the specification | route-14, c8d1a67 |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | **open**: -0.176 ns, 12 of 21,522 endpoints, -0.688 ns in all, functional and memory-test modes | route-14, c8d1a67 |
| Hold, every mode and corner | met | met, worst +0.031 ns | route-14, c8d1a67 |
| Slew and load | Liberty limits | met in every mode and corner | route-14, c8d1a67 |
| Cells | about 32,000 (an estimate) | 56,393 logic cells in the synthesized netlist, buffers and ties aside (size check passes, at most 96,000); by unit in `runs/cells.rst` (8207650: 49,369, 8,873 of them in the parked-priority lists); corrected estimate about 56,500 | route-14, c8d1a67 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um (7,691,641 um2, goal at most 7,692,000), core 3,339.36 by 2,086.56 um; 52.18% after the closing rounds | route-14, `make clock-figures` |
| Routing | no marker, open or short | sign-off's routing check passes; the last marker stage's last check found no marker | route-14, c8d1a67 |
| DRC and LVS | no error, no waiver | pass; DRC with the kit's main rules, as a release run takes them for a block of over 10,000 cells; memories as black boxes | route-14, c8d1a67 |
| Antennas | none | none | route-14, c8d1a67 |
| Power, peak workload | (no limit) | 139.6 mW at the typical corner | route-14, c8d1a67 |
| Static IR drop per rail | at most 1.6% (2% at 1.25 times) | 0.760% on VDD and 0.824% on VSS; at 1.25 times 0.951% and 1.030% | route-14, `make power-report` |
| Electromigration at 1.25 times peak | under half the LEF limits | every supply wire and via passes, the worst a VDD Metal1 rail at 69% (VSS 67%), 0 items over | route-14, `make power-report` |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch | route-14, `make clock-trunk` |
| Register clock arrival spread | at most 0.40 ns at the slow corner, routed | **open**: 0.833 ns slow, 0.393 ns fast on the routed wires | route-14, `make clock-figures` |
| Clock slew and port skew | 150 ps, 0.5 ns window | met (133 ps; port skew 0.149 ns) | route-14, c8d1a67 |
| Scan | full scan, eight chains within one flop | 9,641 scan flops in eight chains of 1,205 and 1,206; shift through all chains passes | route-14, `make scan-chains`, `make scan-shift` |
| Equivalence, structure, crossings | pass | pass | route-14, c8d1a67 |
| Memory BIST on the final netlist | passes | passes (gatesim 24 of 24) | route-14, c8d1a67 |
| Hand-off views read back | within tolerance | pass, every group within 0.02 ns of the flat netlist at both corners | route-14, `make views-readback` |
| Rebuild from an empty folder | about 5 hours | **open**: about 5 h 2 min to the final GDS and 5 h 40 min with the views, sign-off and the own checks in route-12 and route-14; route-15 took 4 h 15 min to the marker stage and 1 h 5 min for its first closing round with its marker stage | route-12, route-14, route-15 |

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
| `make cts`, `make route`, `make finish`, `make eco`, `make views` | clock tree with its leaf and far-sink balance and a clock chain for each memory port, timing repair and shift-mode hold repair, routing, GDS, the timing ECO on sign-off's extraction of the routed database (flow variant `eco`), the nets of the router's leftover markers routed again (flow variant `markers`), the closing rounds, which judge and repair the routed layout on sign-off's extraction and give each memory pin over its limit a buffer of its own, until it is closed or after three repairs (variants `closing_N`, then `final`, which sign-off and the own checks read), and the hand-off views in `build/views` (GDS, LEF, netlist, Liberty and SPEF at each corner, SDC of each mode) |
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
