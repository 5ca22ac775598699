Cell count and ready-queue depth
================================

The requirements estimate about 32,000 cells and allow a ready queue of 32 to 64 entries after trial
synthesis. The specification's limit plans 64,000 cells, and sign-off's size check takes up to 1.5
times that (96,000) in the synthesized netlist, buffers and ties aside.

Depth
-----

The ready queue was first written at 48 entries. It mapped to 29,547 cells on its own, and the flow's
first synthesis of the whole block gave 64,100 cells (flat, with the area script, not counting the
buffers that the floorplan step removes). The queue's own synthesis gave 14,816 cells at 32 entries,
22,198 at 40 and 24,813 at 48 after the timing rework. Every step of depth moves the count away from
32,000, so ``READY_DEPTH`` is set to 32, the smallest depth allowed. At commit a2981c8 the largest
parts of the 32-entry queue were the order-matrix update (about 3,000 cells), the two insertion
ports' payload multiplexers (about 2,200), the best-entry output multiplexers (about 2,000) and the
worst-entry search for displacement (about 1,600).

Count by unit
-------------

``make unit-cells`` synthesizes the RTL with the hierarchy kept and maps it to the slow-corner SG13G2
library, before scan, buffering and repair. It counts the kit cells of each module, so that macros
and submodule instances are left out. The first count (commit a2981c8) was taken while each bank
kept one list of parked tasks, counted with the banks, and the park buffer was counted with the
queue. The second is at commit fbc1eb1, with a 32-entry queue, where the queue's one list per
priority value and the park buffer (``tsu_ready_parked``) have a row of their own.

=================  ==========  ===============  ===============  ===============  ===============
Unit               Planned     Cells (a2981c8)  Cells (fbc1eb1)  Flops (a2981c8)  Flops (fbc1eb1)
=================  ==========  ===============  ===============  ===============  ===============
tsu_intake         400         587              583              195              195
tsu_bank (four)    13,200      14,528           15,260           2,324            2,568
tsu_xbar           2,500       2,969            4,022            492              499
tsu_ready_queue    12,000      14,290           17,037           2,451            2,536
tsu_ready_parked   (in queue)                   8,873                             3,279
tsu_dispatch       900         857              830              147              147
tsu_ring           1,800       2,544            2,574            394              394
tsu_mbist          1,800       180              180              29               29
top level                      0                10               0                4
Total              32,600      35,955           49,369           6,032            9,651
=================  ==========  ===============  ===============  ===============  ===============

The planned figures are the specification's unit estimates, made at 48 entries. Before commit
fbc1eb1 the script took each module's submodule instances off its cell total, which this Yosys
already gives without them, so at the same RTL it read 49,000 cells.

The parked lists are the largest change. There is one list for each of the 256 priority values,
and each holds an 11-bit head task ID and a bit of the nonempty map in flops, 3,072 flops in all,
each with its load selection. The two-level search for the lowest nonempty value, the push stage,
the four-entry park buffer and one clock gate per head make up the rest of the 8,873 cells. Since
the first count the rest of the queue grew by 2,747 cells, with every insertion source compared
with the entries in parallel and the displacement victim, the free entries and the lowest parked
priority kept in registers. The crossbar grew by 1,053 cells when its successor lanes came to be
routed from the raw S words and checked in parallel. The banks grew by 732 cells although their
parked lists moved to the queue.

Netlist that sign-off judges
----------------------------

Sign-off's size check on the flow's synthesis at commit fbc1eb1 (``make synth``, then ``signoff run
signoff/yeovil_tsu.toml --only size``, folder ``build/signoff/size``)::

    PASS  size         2 of 2 items passed, 24 s
            pass cells: 56492 cells (at most 96000), buffers and ties aside; 64000 planned
    figures: synth_cells=1.1921e+05 logic_cells=56492 registers=9640

The same figures stood in logic-01, since the RTL has not changed since then. The
flow's netlist holds 119,208 cells, of which 62,716 are buffers, delay cells and ties, mostly the
buffers that ABC inserts at the clock period and the floorplan step removes. Its 56,492 logic cells
are 7,123 more than the unit count. The flow maps the flat design with delay at the clock period
and sizes gates up, and so uses 15,705 two-input NAND and NOR gates and 4,890 inverters where the
unit count has 8,681 and 2,505, against 68 two-input multiplexers and 3,936 AOI22 gates where the
unit count has 1,607 and 5,259. The flat netlist holds 11 registers fewer than the unit count.

Corrected estimate
------------------

With ``READY_DEPTH`` at 32 and every unit doing only what the specification asks of it, the
block's size is the measured one. The corrected estimate is therefore about 49,400 cells by unit
with area mapping and about 56,500 logic cells in the flow's synthesis, which is the figure that
the size check judges. Of the rise of 16,769 cells from the planned 32,600 to the unit count, the
parked lists account for 8,873 and the rest of the queue for 5,037. The banks, crossbar, intake and
ring add 4,539 together, and the BIST and dispatch come out 1,690 below their plan. The flow's
delay mapping adds 7,123 more.

The estimate is 88% of the specification's planned 64,000 cells and 59% of the size check's
ceiling of 96,000. It rests on synthesis before scan insertion, buffering and timing repair, which
add cells in the flow that the size check does not count.
