======================
YEOVIL-TSU integration
======================

YEOVIL-TSU is a flat hard block that sits between the completion concentrator
on its west side and the core network on its east side. Its die is 3,508.32
by 2,192.40 um, fixed at RTL freeze from the cell area measured after routing.
It routes signals on Metal2 to Metal5 and its grid on Metal5 and TopMetal1, so
the chip crosses it on TopMetal2 only. The ports, registers and their
behaviour are given in the interface specification. Figures below name the
run that measured them. The block is not signed off yet (see Open items).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - Edge
     - Pins
     - Clock
     - Budget outside the block
   * - west
     - ``cmp_valid``, ``cmp_ready``, ``cmp_data[31:0]``
     - ``clk``
     - 3.9 ns input and output delay
   * - east
     - ``dsp_valid``, ``dsp_ready``, ``dsp_data[47:0]``
     - ``clk``
     - 4.35 ns input and output delay
   * - south
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - ``ring_clk``
     - 20 ns
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk`` in shift
     - 20 ns
   * - south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     -
     - Resets asynchronous

The completion and dispatch pins lie on Metal3 on the west and east edges,
within 200 um of the middle of the height. ``clk`` enters on Metal2 at the
middle of the south edge, with the ring, test and reset pins to its west, also
on Metal2. Every pin lies on the flow's tracks, which start at the block's
origin with a pitch of 0.48 um in x and 0.42 um in y on Metal1 to Metal5. The
chip places the block at a multiple of both pitches, so that the pins stay on
its own tracks. Placed that way in a test top, every pin was routed from the
top's edge without a marker (views-01).

Each budget counts from the mean clock arrival at the block's registers. The
block's timing assumes inputs driven by a ``sg13g2_buf_4`` and outputs loaded
with 10 fF, or 20 fF on the dispatch port. The Liberty views leave these
drivers and loads out, and the chip times the pins with its own.

What the chip may route over the block
======================================

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole block, pins
included. The chip may therefore cross the block on TopMetal2 alone, with
signals or with its grid. Its TopMetal2 straps reach the block's supply only
through TopVia2 onto the twelve taps below, and no other via may land on the
block.

The LEF carries no antenna figures, so the chip's antenna check does not see
the block's gates on the chip's nets. To avoid a violation that only the GDS
shows, the chip places an ``sg13g2_antennanp`` beside each of the block's input
pins and beside each gate that the block's outputs drive, before global
routing.

Supply
======

The block has six TopMetal1 taps per rail (``VDD`` and ``VSS``), three on the
north edge and three on the south edge. Each tap is 8 um wide and runs from
the die edge to the core edge, 52.92 um. Each VSS tap lies 32 um west of its
VDD tap, since both are carried out from neighbouring straps of the 64 um strap
pitch. The chip's TopMetal2 grid lands on all twelve.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tap (share of the core width)
     - VDD centre x (um)
     - VSS centre x (um)
     - North, 1.25 times (mA)
     - South, 1.25 times (mA)
   * - 0.20
     - 772.48
     - 740.48
     - 19.9
     - 23.3
   * - 0.55
     - 1,924.48
     - 1,892.48
     - 23.0
     - 23.8
   * - 0.85
     - 2,948.48
     - 2,916.48
     - 29.8
     - 25.7

The positions are the grid settings' (``GRID_TAP_POSITIONS``, taken to the
nearest strap) and the widths ``GRID_STRAP_WIDTH``. The currents are route-16's
grid load map (``make grid-load-map``) at 1.25 times the heaviest load, 145.4 mA
a rail (139.6 mW at 1.2 V, so 116.3 mA at the load itself). The largest, 29.8 mA
at the north tap at 0.85, needs 4.0 um of TopMetal1 and 43 TopVia1 cuts under
the halved current limits.

The IR-drop limit of 2% is shared between the levels, since their drops add.
The block takes 1.6% (19.2 mV at 1.2 V) from its taps, so the chip's grid may
drop at most 0.4% (4.8 mV) to the taps at 1.25 times the block's current.
Route-14's sign-off measured 0.76% on VDD and 0.82% on VSS inside the block
(0.95% and 1.03% at 1.25 times, ``make power-report``).

Clocks
======

``clk`` runs at up to 115 MHz (8.695 ns) and ``ring_clk`` at up to 20 MHz
(50 ns). Any pair of frequencies within these is allowed in which ``clk`` is at
least a fifth of ``ring_clk``, because below about a seventh a memory command
reaches the ring's time-out. The response edges of a ring access then follow
from the actual ``clk`` edges. The two are asynchronous and the block synchronizes
everything that crosses between them. Both clocks must run whenever either
reset is asserted. In scan shift (``test_mode`` 1) the block clocks every flop,
including the ring station, from ``clk`` at 20 MHz, and ``ring_clk`` is not
used.

The chip balances the clocks that launch and capture the block's port signals
against the block's insertion delay, which route-16 measured as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock and corner
     - Registers, first to last (ns)
     - Mean arrival (ns)
     - Liberty min and max (ns)
   * - ``clk``, slow
     - 1.838 to 2.671
     - 2.094
     - 1.041, 2.524
   * - ``clk``, fast
     - 0.887 to 1.280
     - 0.935
     - 0.490, 1.157
   * - ``ring_clk``, slow
     - skew 0.033
     - 0.850
     - 0.643, 0.743
   * - ``ring_clk``, fast
     - skew 0.020
     - 0.351
     - 0.282, 0.328

The register range is ``make clock-figures`` in route-16's record, the mean
arrival is that of the port registers in route-16's sign-off (its clock group),
and the Liberty figures are the views' ``min_clock_tree_path`` and
``max_clock_tree_path``, the smaller and the larger of rise and fall, which
include the memories' clock pins.

Port timing
===========

The Liberty views model the functional mode. Each is written at one corner in
a session of its own, from that corner's SPEF, without derating, uncertainty,
drivers or loads, so the chip applies its own. The table gives the worst
figure of each group with the clock ideal at the block's clock pins, in ns
(route-16, ``make views-readback``). Setup is the latest input arrival after the
clock edge at the pin, and hold the earliest input change after it.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Input setup, slow / fast
     - Input hold, slow / fast
     - Clock-to-output max, slow / fast
     - Clock-to-output min, slow / fast
   * - ``cmp_``
     - 8.353 / 8.762
     - 1.156 / 0.556
     - 2.656 / 1.193
     - 2.616 / 1.181
   * - ``dsp_``
     - 7.275 / 8.329
     - 0.881 / 0.465
     - 3.432 / 1.453
     - 2.540 / 1.133
   * - ``ring_in_``
     - 46.773 / 48.848
     - -0.115 / -0.011
     -
     -
   * - ``ring_out_``
     -
     -
     - 1.676 / 0.659
     - 1.335 / 0.546
   * - ``scan_``
     - 0.119 / 0.097
     - 1.244 / 0.633
     - 3.088 / 1.383
     - 2.657 / 1.177

Read back against the block's netlist with the same corner's SPEF, every port
agreed within 0.017 ns at the slow corner and 0.004 ns at the fast corner, and
the check holds it to 0.02 ns (route-16). A negative input hold means that the
input may change that long before the clock edge at the pin. Every output is driven from a flop,
so the single clock-to-output arc of each edge serves hold as well. Bits
[31:15] of ``cmp_data`` are reserved and reach no register.

``rst_n`` and ``ring_rst_n`` are asynchronous, and the block bounds the wire
from each pin to its synchronizer and asynchronous pins to one ``clk`` period
(8.695 ns) without clock latency. A timing model cannot carry that bound, so
their arcs in the Liberty views are recovery checks counted with the insertion
delay. The chip takes the bound from the SDC views. The scan pins carry no
functional traffic, and in the shift mode they have 20 ns budgets, as do the
functional pins, which the tester drives and samples.

Hand-off views
==============

``make views`` builds the views into ``build/views`` from the final stage, and
``make views-readback`` reads them back at both corners.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents and how it is written
   * - ``yeovil_tsu.gds``
     - Full layout with the SRAM macros and cells merged, the final stage's
       GDS
   * - ``yeovil_tsu.lef``
     - Abstract from the flow's abstract step: the pins, each rail's six
       TopMetal1 taps and obstructions on Metal1 to Metal5 and TopMetal1
   * - ``yeovil_tsu_slow.lib``, ``yeovil_tsu_fast.lib``
     - Timing model of the functional mode at the slow corner (1.08 V, 125 C)
       and the fast corner (1.32 V, -40 C, SRAMs at -55 C). Each is written by
       the flow's abstract step in a flow variant and a session of its own
       (``views_slow``, ``views_fast``), from that corner's SPEF and the
       functional SDC view without its driving cells, because with both
       corners loaded the fast view takes the slow clock-to-output.
   * - ``yeovil_tsu.v``
     - Final Verilog netlist, without the fill and antenna cells, which the
       flow writes as physical cells only
   * - ``yeovil_tsu_slow.spef``, ``yeovil_tsu_fast.spef``
     - The flow's extraction of the routed block, with sign-off's capacitance
       scale of 1.12 (slow) and 0.88 (fast) in the header
   * - ``yeovil_tsu_func.sdc``, ``yeovil_tsu_shift.sdc``,
       ``yeovil_tsu_mbist.sdc``
     - Each mode's constraints from ``constraints/``, written by ``write_sdc``
       on the final database with both SPEFs read, so that every port budget
       names the register nearest the mean clock arrival. The ``mbist`` view
       equals the ``func`` view, since the modes differ only in which paths
       are active.

The read-back builds a top whose ports are the block's pins and reads the LEF
and one Liberty view into a fresh OpenROAD session around it. It checks the
LEF's pins against the Liberty view, its obstructions and its taps against the
grid settings, routes every pin from the top's edge and sets each port's slack
beside the flat netlist's. It fails on a model with one setup arc moved by
0.1 ns (``tests/cases/views_bad``, run by ``make own-cases``).

Resets
======

``rst_n`` resets the scheduler and ``ring_rst_n`` the ring station. Each is held
low for at least three cycles of its own clock and may be released at any
time, since the block synchronizes the release. The two resets are
independent. A reset of the scheduler alone leaves the memories as they were
and the scheduler halted. A reset of the ring alone leaves scheduling running.

``cmp_ready`` and ``dsp_valid`` fall as soon as ``rst_n`` falls. An instance
being offered on the dispatch port at that moment is withdrawn and must not be
taken. ``cmp_ready`` rises again at the third rising ``clk`` edge after ``rst_n``
rises. After ``rst_n`` the block no longer knows how many instances each core
holds, so the cores are reset with it or drained before the next START. The
ring station takes input from the fourth rising ``ring_clk`` edge after
``ring_rst_n`` rises, so the host keeps ``ring_in_valid`` low until then.

In test mode the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` are held high during scan shift and capture unless the test
targets them.

Bring-up
========

The block is one station on the chip's register ring. A frame for it carries a
hop count equal to the number of stations ahead of it on the ring.

1. Start both clocks, assert both resets for at least three cycles of their
   own clocks, and release them with the cores reset or drained.
2. Optionally run the memory BIST (below). The march erases the graph.
3. Load the graph. Write every task's descriptor, dependency count and instance
   count, and every successor list word, through the memory commands.
4. Write CLEAR_ERRORS and START, then read STATUS to confirm RUNNING.
5. Inject each root task (dependency count 0) through INJECT.

From then on the block needs no attention. The host polls STATUS for a
double-bit error halt or an underflow. To run a new graph it writes STOP, waits
for IDLE, reloads and starts again once every core's load reads 0.

Memory BIST
===========

The march runs March C- on all sixteen SRAMs at once through their BIST
ports, at speed on ``clk``, and is started and read through the ring. The
frames below are for a block with no station ahead of it, so the hop count
in byte 0 is 0. Bytes 1 and 2 hold the register address, and bytes 3 to 6
the data, most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - Request bytes 0 to 6
     - Meaning
   * - 1
     - 0x10 0x00 0x04 0x00 0x00 0x00 0x04
     - Write CONTROL with BIST_START. The scheduler halts, the block waits
       for IDLE and the march begins.
   * - 2
     - 0x00 0x00 0x08, any data
     - Read STATUS until BIST_BUSY (bit 2) is 0. Once the block is idle the
       march takes 44.6 us at 115 MHz (the interface specification's Memory
       BIST section).
   * - 3
     - 0x00 0x00 0x08, then 0x00 0x00 0x10
     - BIST_PASS (STATUS bit 4) is 1 when every memory passed. ``BIST_FAIL``
       holds one fail flag for each memory, at index kind x 4 + bank.

A response comes back with bit 7 of byte 0 set, and bit 6 set when the request
was refused. BIST_START is refused while a march runs. Setting INVERT_EXPECTED in ``BIST_CONTROL`` (0x0C) first makes every
comparator fail, so a working block then ends with ``BIST_FAIL`` at 0xFFFF and
BIST_PASS at 0. Afterwards every word is zero and the scheduler stays halted,
so the graph is loaded again. ``rst_n`` during the march stops it and leaves
the memories partly written. The march passed in route-16's gate-level
simulation of the final netlist.

Scan
====

Every flop is scan-replaced, 9,641 in eight chains, chain 0 of 1,206 and the
others of 1,205 (route-16, ``make scan-chains``). Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The ring station's 89 flops are the first
89 of chain 0, so that chain crosses between the ring station's clock tree and
the ``clk`` tree once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - During shift and capture
   * - ``test_mode``
     - 1. The ring station is clocked from ``clk``, the clock gates are forced
       open and the reset synchronizers are bypassed.
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``clk``
     - 20 MHz (50 ns) for shift and capture
   * - ``ring_clk``
     - Not used
   * - ``rst_n``, ``ring_rst_n``
     - Held high unless the test targets them

A load takes 1,206 shift cycles, 60.3 us at 20 MHz. A shift simulation through
all eight chains of the final netlist passed (route-16, ``make scan-shift``).
The ``shift`` SDC view gives the pins' 20 ns budgets.

Neighbours
==========

The block expects the following of the chip around it.

- The completion concentrator drives ``cmp_valid`` and ``cmp_data`` from flops
  placed near the west edge, holds them until ``cmp_ready`` takes the
  completion, and reports every finished instance exactly once with the core
  that ran it.
- The core network takes ``dsp_*`` from the east edge, delivers each instance
  to the core named in ``dsp_data[3:0]`` and can hold ``dsp_ready`` low as
  long as it needs. The block takes at most two instances from its queue
  while ``dsp_ready`` is low.
- Each core queues up to three instances, since the block never gives a core
  a fourth.
- The ring host sends one frame at a time and waits for its return. A frame
  for this block that meets ``rst_n`` comes back with the error flag, 64
  ``ring_clk`` cycles after it ends if ``rst_n`` is still held then.
- ``test_mode`` and ``scan_en`` are tied or driven low in functional use.

Open items
==========

The block is not signed off. Its current layout is route-16's: the RTL of
commit 8475eb6, built by ``make signoff`` from an empty folder at commit
a8a01a0 (``runs/route-16.rst``). Its sign-off ended SIGNOFF OPEN with 28
groups passing, among them equivalence, crossings, slew and load, DRC, LVS,
routing, antennas, IR and gate-level simulation, and every own check passed.
The figures in the sections above are route-16's. Release 1.1 is route-14's
layout, whose sign-off gave the same figures. The flow's layouts do not always
repeat from run to run (``runs/route-15.rst``), so a rebuilt block's figures
can differ from these by small amounts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - Setup
     - -0.176 ns at the slow corner in the functional and memory-test modes,
       12 of 21,522 endpoints and -0.688 ns in all, from a descriptor word's
       SEC-DED check into the ready queue's order compare. Hold is met in
       every mode at every corner. The port timing above may move with the
       fix.
   * - Clock tree
     - The register clock spread on the routed wires is 0.833 ns at the slow
       corner, against the 0.40 ns aim. The insertion figures above are the
       ones to balance against.
   * - Routing and LVS
     - Clean on route-16's final variant, from which the views are written.
   * - Views
     - The Liberty views model the functional mode only, and list ``VDD``
       and ``VSS`` as plain input pins. The netlist view leaves out the 533
       antenna diodes, so the chip's flat timing finds their nodes in the
       SPEF and not in the netlist (views-01). Timed inside a chip netlist
       with ``read_spef -path``, OpenSTA drops the wire between each of the
       block's pins and its first cell (0.145 ns at ``cmp_ready``, views-01),
       so a flat check times the block's netlist alone or annotates that wire
       from the chip's own extraction.
