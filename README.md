# YEOVIL-TSU

YEOVIL-TSU is the hardware task scheduler of a 16-core DSP processor. It holds a task graph of up to
2,048 tasks and 8,192 successor slots in sixteen SEC-DED protected SRAM macros, counts completed
instances and resolved dependencies, and dispatches one ready instance per cycle, lowest priority
value first, to the least-loaded core. It is implemented flat in IHP SG13G2 at 115 MHz, with the
memories in two columns along the west and east edges and all logic between them.

![route-16, final variant: memory columns, Metal2 to Metal5 and the TopMetal1 grid](runs/layout.png)

## Status

The design is **not signed off**. The current layout is route-16 (`runs/route-16.rst`): `make
signoff` from a clean checkout of commit a8a01a0 into an empty build folder, which laid out the RTL
of commit 8475eb6 (the three mends of the ring command reply, the ready path's arrivals and the
parked entry) through the base layout, the timing ECO, the marker stage and the closing rounds
(`flow/eco_closing.tcl`) to the final GDS, wrote the hand-off views, and ran the sign-off command
and every own check. The closing rounds judge and repair the routed layout on sign-off's own
extraction after every routing, give each memory pin over its slew or load limit a buffer of its
own, and end when hold, setup, slew and load are met or after three repairs. Every repair in a
round times on that extraction, with the resizer's parasitics source left unset, so that no step
builds a net's tree from the incremental global route, and any error in a round stops the flow.
Release 1.1 is route-14, whose sign-off gave the same figures as route-16's; release 1.0 was
route-09. route-16 ended SIGNOFF OPEN: 28 groups passed,
among them equivalence, RTL, crossings, slew and load in every mode and corner, DRC, LVS with the
kit's memories as black boxes, routing, antennas, IR, mutants, and gate-level simulation with the
memory BIST march, 24 of 24; every own check passed. Hold is met in every mode at every corner
(worst +0.031 ns). One item stays open, listed in `signoff/pending`:

- **setup open**: -0.176 ns at the slow corner, 12 of 21,522 endpoints, -0.688 ns in all, functional
  and memory-test modes; the worst path is a descriptor word's SEC-DED check and the ready queue's
  order compare in one cycle, 33 cells deep. Each closing round's repair reaches about -0.06 ns on
  its own timing, and the clk trunk, routed anew in each round, moves the result by about 0.1 ns.

Also open: the register clock spread on the routed wires is 0.833 ns at the slow corner against the
0.40 aim, and the rebuild from an empty folder took 5 h 20 min for the whole `make signoff` (4 h 46 min to the final GDS) against the aim of about 5 hours.

The flow's layouts do not always repeat: route-16 repeated route-12's detailed routing to the um
of wire, and route-15 (`runs/route-15.rst`), with the same inputs, did not (8,208,012 against
8,207,951 um, and -1.330 against -1.250 ns on sign-off's extraction of the base), so a rebuild's
figures can differ from these by such amounts.

No script or patch of an earlier ECO or metal change is kept outside the build: the timing ECO,
the marker stage and the closing rounds are all stages of `make`.

## Targets

Figures come from route-16's final variant and its sign-off (`make signoff` from an empty folder at
commit a8a01a0, the RTL of commit 8475eb6), where the last column names route-16; other rows name
the run and commit they come from. Records are in `runs/`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Completions and dispatches per 1,000 cycles, peak load | at least 990 each | 1,000 and 1,000 | sign-off's bench, `test=workload`, route-16, a8a01a0 |
| Completion to dispatch, uncontended | at most 14 cycles | 14 | sign-off's bench, `test=latency`, route-16, a8a01a0 |
| Bench runs on the RTL | all pass | 16 of 16 | route-16, a8a01a0 |
| Coverage, lines and branches | 90% each | 99.52% and 99.28%, only unreachable defaults left | route-16, a8a01a0 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; survivors explained in the specification | route-16, a8a01a0 |
| clk setup, slow corner, 5% OCV, 0.26 ns | met after routing | **open**: -0.176 ns, 12 of 21,522 endpoints, -0.688 ns in all, functional and memory-test modes | route-16, a8a01a0 |
| Hold, every mode and corner | met | met, worst +0.031 ns | route-16, a8a01a0 |
| Slew and load | Liberty limits | met in every mode and corner | route-16, a8a01a0 |
| Cells | about 32,000 (an estimate) | 56,393 logic cells in the synthesized netlist, buffers and ties aside (size check passes, at most 96,000); by unit in `runs/cells.rst` (8207650: 49,369, 8,873 of them in the parked-priority lists); corrected estimate about 56,500 | route-16, a8a01a0 |
| Outline and utilization | 1.6 to 1, 52% | die 3,508.32 by 2,192.40 um (7,691,641 um2, goal at most 7,692,000), core 3,339.36 by 2,086.56 um; 52.18% after the closing rounds | route-16, `make clock-figures` |
| Routing | no marker, open or short | sign-off's routing check passes; the last marker stage's last check found no marker | route-16, a8a01a0 |
| DRC and LVS | no error, no waiver | pass; DRC with the kit's main rules, as a release run takes them for a block of over 10,000 cells; memories as black boxes | route-16, a8a01a0 |
| Antennas | none | none | route-16, a8a01a0 |
| Power, peak workload | (no limit) | 139.6 mW at the typical corner | route-16, a8a01a0 |
| Static IR drop per rail | at most 1.6% (2% at 1.25 times) | 0.760% on VDD and 0.824% on VSS; at 1.25 times 0.951% and 1.030% | route-16, `make power-report` |
| Electromigration at 1.25 times peak | under half the LEF limits | every supply wire and via passes, the worst a VDD Metal1 rail at 69% (VSS 67%), 0 items over | route-16, `make power-report` |
| Clock trunk width | at least twice minimum | 0.4 um rule from the pin to the first branch | route-16, `make clock-trunk` |
| Register clock arrival spread | at most 0.40 ns at the slow corner, routed | **open**: 0.833 ns slow, 0.393 ns fast on the routed wires | route-16, `make clock-figures` |
| Clock slew and port skew | 150 ps, 0.5 ns window | met (133 ps; port skew 0.149 ns) | route-16, a8a01a0 |
| Scan | full scan, eight chains within one flop | 9,641 scan flops in eight chains of 1,205 and 1,206; shift through all chains passes | route-16, `make scan-chains`, `make scan-shift` |
| Equivalence, structure, crossings | pass | pass | route-16, a8a01a0 |
| Memory BIST on the final netlist | passes | passes (gatesim 24 of 24) | route-16, a8a01a0 |
| Hand-off views read back | within tolerance | pass, every group within 0.02 ns of the flat netlist at both corners | route-16, `make views-readback` |
| Rebuild from an empty folder | about 5 hours | **open**: 5 h 20 min for the whole `make signoff` (views, sign-off and own checks included), 4 h 46 min of it to the final GDS | route-16, a8a01a0 |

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
