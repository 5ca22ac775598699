=======================
YEOVIL-TSU interface
=======================

YEOVIL-TSU takes completions from the cores on a 32-bit valid/ready port and
dispatches ready task instances on a 48-bit valid/ready port. A register ring on
its own clock loads the task graph, controls the scheduler and reads its status.
This document specifies everything seen at those ports and registers, and is
the reference for the testbench and the reference model.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Scheduler clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 20 MHz (50 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Reset of the ring station, active low
   * - ``cmp_valid``
     - in
     - 1
     - ``clk``
     - Completion offered
   * - ``cmp_ready``
     - out
     - 1
     - ``clk``
     - Completion can be taken
   * - ``cmp_data``
     - in
     - 32
     - ``clk``
     - [10:0] task ID, [14:11] core number, [31:15] reserved and ignored
   * - ``dsp_valid``
     - out
     - 1
     - ``clk``
     - Instance offered
   * - ``dsp_ready``
     - in
     - 1
     - ``clk``
     - Instance can be taken
   * - ``dsp_data``
     - out
     - 48
     - ``clk``
     - [3:0] core number, [14:4] task ID, [25:15] instance number, [39:26]
       kernel pointer, [47:40] priority
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring input byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring input byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring output byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring output byte
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, low until scan insertion

Transfer rules
==============

A transfer on the completion or dispatch port happens at a rising ``clk`` edge
at which valid and ready are both high. That edge is the port's transfer edge.
The sender holds valid high and the data unchanged until the transfer. The
receiver may raise and lower ready at any time. Every output is driven from a
flop, and every input is registered on arrival, so there is no combinational
path through the block between ports.

A completion is registered at its transfer edge and judged in the next cycle.
Each bank has a four-entry request queue, and a completion for an empty queue
passes straight to its bank. ``cmp_ready`` is low during ``rst_n`` and its
release, and while any bank's queue could not take both a completion already
transferred and one more. While the scheduler is halted, completions do not
enter the queues, so once they have drained ``cmp_ready`` stays high outside
reset.

The dispatch port has two registers, the dispatch register that drives
``dsp_data`` and one skid register behind it. An instance is taken from the
ready queue whenever a core is below three and the skid register is empty,
whatever ``dsp_ready`` is. Its core is chosen, and the core's load counted, in
the cycle it is taken. While ``dsp_ready`` is low, at most two instances are
taken, one for each register. Instances leave the port in the order in which
they were taken, and ``dsp_valid`` stays high with the same ``dsp_data`` until
``dsp_ready`` takes the instance. A new instance can be taken in the cycle of a
transfer, so one dispatch per cycle is sustained.

No port takes a transfer while the logic behind it is in reset.
``cmp_ready`` and ``dsp_valid`` fall as soon as ``rst_n`` falls. While
``ring_rst_n`` is low, ``ring_out_valid`` is low and ring input is ignored.

Ring frames
===========

The ring carries one frame at a time. The host sends a frame and waits for it
to come back on ``ring_out`` before it sends the next. A frame is eight bytes on
eight consecutive ``ring_clk`` cycles with ``ring_in_valid`` high, and frames
are separated by at least one cycle with it low.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - Request
     - Response
   * - 0
     - Header: [7] response flag 0, [6] error flag 0, [5:4] opcode (00 read,
       01 write, 1x reserved), [3:0] hop count
     - [7] 1, [6] 1 when refused, not understood or timed out, [5:0]
       unchanged
   * - 1
     - Register address [15:8]
     - Unchanged
   * - 2
     - Register address [7:0]
     - Unchanged
   * - 3 to 6
     - Write data, [31:24] first and [7:0] last
     - Read data for a read, write data unchanged for a write, meaningless
       when the error flag is set
   * - 7
     - Tag, any value
     - Unchanged

The station takes a byte at every rising ``ring_clk`` edge at which
``ring_in_valid`` is high, and stores the whole frame before it acts. A request
with hop count 0 is executed and sent back as a response. A request with a
nonzero hop count is passed on with the hop count decremented. A response is
passed on unchanged. A request with hop count 0 and a reserved opcode is sent
back at once with both flags set. Bytes that arrive while the station still
holds a frame are dropped up to the next cycle with ``ring_in_valid`` low.

The output frame is eight consecutive bytes with ``ring_out_valid`` high. Count
the edge that takes the last input byte as edge 0. A frame that is passed on or
refused for its opcode is sent from edge 2, so ``ring_out_valid`` is high from
that edge to edge 9. A register access crosses into the ``clk`` domain and
back through a four-phase request and acknowledge on levels. The station
raises its request at edge 2, and the ``clk`` side raises the acknowledge at
the fourth ``clk`` edge after that. The response is sent from the fourth
``ring_clk`` edge after the acknowledge rises, so at 115 MHz and 20 MHz from
edge 6, and at other frequencies as the actual ``clk`` edges fall. A memory
command adds four ``clk`` cycles (three for S), and an ``INJECT`` waits until
the task's bank takes the task. A refused memory command is answered with
register timing. The station raises no new request until the acknowledge of
the previous one has fallen.

A request that has no acknowledge 64 ``ring_clk`` cycles after the station
decided to execute it is sent back with the error flag set, from edge 66. This
happens while ``rst_n`` is held, for example. If the ``clk`` side had already
taken the command, it still completes, without a reply.

A read or write of an unknown address, a write to a read-only register and a
refused command come back with the error flag and have no effect. A refused
START sets START_REFUSED, and the other CONTROL bits written with a refused
START or BIST_START still act. Reading a write-only register (``CONTROL``,
``MEM_COMMAND``, ``INJECT``) returns 0 without error.

Registers
=========

Registers are 32 bits wide at byte addresses and live in the ``clk`` domain.
``rst_n`` sets every one to its reset value, and ``ring_rst_n`` leaves them
alone.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x54530001
     - Block identifier
   * - 0x04
     - ``CONTROL``
     - WO
     - 0
     - [0] START, [1] STOP, [2] BIST_START, [3] CLEAR_ERRORS. Each acts when
       written as 1.
   * - 0x08
     - ``STATUS``
     - RO
     - 0x00000002
     - [0] RUNNING, [1] IDLE, [2] BIST_BUSY, [3] BIST_DONE, [4] BIST_PASS,
       [5] DBE_HALT, [6] UNDERFLOW, [7] START_REFUSED, [14:8] ready-queue
       occupancy
   * - 0x0C
     - ``BIST_CONTROL``
     - RW
     - 0
     - [0] INVERT_EXPECTED
   * - 0x10
     - ``BIST_FAIL``
     - RO
     - 0
     - [15:0] fail flag of each memory at index kind x 4 + bank
   * - 0x14
     - ``DBE_RECORD``
     - RO
     - 0
     - [31] valid, [13:12] memory kind, [10:0] task ID, or S word number, of
       the first double-bit error
   * - 0x18
     - ``SBE_COUNT``
     - RO
     - 0
     - [15:0] corrected single-bit errors, saturating
   * - 0x1C
     - ``UNDERFLOW``
     - RO
     - 0
     - [31] valid, [3:0] core of the first completion from a core at zero load
   * - 0x20
     - ``LOAD``
     - RO
     - 0
     - Load count of core c at [2c+1:2c]
   * - 0x24
     - ``DISCARDED``
     - RO
     - 0
     - [15:0] completions discarded while halted, saturating
   * - 0x30
     - ``MEM_ADDR``
     - RW
     - 0
     - [12:11] memory kind, [10:0] task ID (D, C, I) or word number (S)
   * - 0x34
     - ``MEM_WDATA_LO``
     - RW
     - 0
     - Write data [31:0]
   * - 0x38
     - ``MEM_WDATA_HI``
     - RW
     - 0
     - Write data [63:32]
   * - 0x3C
     - ``MEM_COMMAND``
     - WO
     - 0
     - [0] WRITE (1) or READ (0), [1] RAW, [2] INCREMENT. Writing performs
       the access.
   * - 0x40
     - ``MEM_RDATA_LO``
     - RO
     - 0
     - Stored word [31:0] of the last read
   * - 0x44
     - ``MEM_RDATA_HI``
     - RO
     - 0
     - Stored word [63:32] of the last read
   * - 0x48
     - ``INJECT``
     - WO
     - 0
     - [10:0] task made ready as if its dependency count had reached zero

Bits not listed read as 0 and are ignored when written. Memory kinds are D = 0,
S = 1, C = 2 and I = 3. An address outside the table, including one with bits
[1:0] set, is unknown.

STATUS
------

RUNNING is set by an accepted START and cleared by every halt. IDLE is high
when no operation is in flight in the intake, the banks, the successor reader,
the ready queue's hold and parking paths or the dispatch and skid registers.
Entries that wait in the ready queue do not count. BIST_BUSY is high from an
accepted BIST_START until the march ends, when BIST_DONE is set and BIST_PASS
shows that no memory failed. DBE_HALT, UNDERFLOW and START_REFUSED are sticky.

CLEAR_ERRORS clears DBE_HALT, DBE_RECORD, UNDERFLOW (flag and register),
START_REFUSED, SBE_COUNT and DISCARDED. An error, a corrected word or a
discarded completion in the cycle of the clear is kept, and a START refused in
the same write sets START_REFUSED again.

Several CONTROL bits may be written together. CLEAR_ERRORS acts first, so START
with CLEAR_ERRORS can lift DBE_HALT. START written with STOP or BIST_START is
refused, and STOP and BIST_START both act.

Memory commands
---------------

A write to ``MEM_COMMAND`` accesses the word that ``MEM_ADDR`` names, and its
ring response returns after the access is done. With RAW = 0, the write data
holds the payload in its low bits and the check bits are computed. With RAW = 1
the write data is stored as given, using the low 32 bits for C and the low 16
for I, so that single- and double-bit errors can be planted. Payload bits above
a kind's width are ignored. A read always returns the raw stored word, check
bits included, to ``MEM_RDATA_LO`` and ``MEM_RDATA_HI``, without correction
and without counting errors. Unused high bits read as 0. A write leaves
``MEM_RDATA_LO`` and ``MEM_RDATA_HI`` unchanged. INCREMENT adds 1 to
``MEM_ADDR[10:0]`` after the access, wrapping from 2047 to 0 with the kind
unchanged.

A memory command is refused unless the scheduler is halted, IDLE is high and
BIST_BUSY is low. A refused command does not access the memory or change
``MEM_ADDR``.

Memory words
============

Task ``t`` lives in bank ``t[1:0]`` at index ``t[10:2]``. Successor slot ``s``
(13 bits) is lane ``s[1:0]`` of word ``s[12:2]``, and word ``w`` lives in the S
memory of bank ``w[1:0]`` at index ``w[10:2]``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Memory
     - Stored
     - Payload
     - Payload fields
   * - D (descriptor)
     - 64 bits
     - 57 bits
     - [12:0] first successor slot, [23:13] successor count, [34:24] instance
       count, [42:35] priority, [56:43] kernel pointer
   * - S (successor list)
     - 64 bits
     - 57 bits
     - Lane k (0 to 3) task ID at [11k+10:11k], [56:44] zero
   * - C (dependency count)
     - 32 bits
     - 26 bits
     - [13:0] remaining dependency count, [25:14] zero
   * - I (instance count)
     - 16 bits
     - 11 bits
     - [10:0] outstanding instance count, or while the task is parked the task
       ID of the next parked task of its priority value (its own ID for the
       last one)

The instance count in D is 1 to 2047. A count of 0 is dispatched as one
instance, but its completion finds I at 0 and releases no successor. The host
loads I with the same count as D and loads C with the number of times the task
appears in all successor lists. A list holds 0 to 2047 successors and must not
run past slot 8191. A task may appear more than once in one list. Lower
priority values go first. The kernel pointer is not interpreted and is passed
to ``dsp_data``.

SEC-DED code
------------

Every stored word is an extended Hamming code of n = 16, 32 or 64 bits.

- Payload bits 0, 1, 2 and so on fill the positions that are neither 0 nor a
  power of two (3, 5, 6, 7, 9 and so on) in increasing order.
- The check bit at position 2^j (1, 2, 4, 8, 16, 32, as the word has room)
  is the XOR of every other position p >= 1 that has bit j of p set.
- Bit 0 is the XOR of bits 1 to n-1, so the whole word has even parity.

To decode, syndrome bit j is the XOR of every position p >= 1 with bit j of p
set, and the parity is the XOR of all n bits. Even parity with a zero syndrome
is a clean word. Odd parity is a single error at the position given by the
syndrome (position 0 when it is zero), which is corrected. Even parity with a
nonzero syndrome is a double error. Errors in three or more bits are not
specified.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Kind
     - Payload
     - Stored word
   * - I
     - 0x001 (one instance)
     - 0x000F
   * - C
     - 0x0000003 (three dependencies)
     - 0x0000003C
   * - D
     - 0x0009_1838_0100_8004 (slot 4, four successors, one instance, priority
       7, kernel 0x123)
     - 0x048C_1C01_4020_0151

The all-zero word is a clean word with a zero payload.

Loading and running a graph
===========================

1. Halt the scheduler (it is halted after ``rst_n``, otherwise write STOP) and
   wait for IDLE in ``STATUS``.
2. Write D, C and I for every task and the S words of every list with
   ``MEM_COMMAND`` (RAW = 0, INCREMENT for runs of words).
3. Wait until ``LOAD`` reads 0, so that every instance dispatched earlier has
   completed. After ``rst_n`` the counters read 0 whatever the cores still
   hold, so the cores are reset or drained before the next step.
4. Write CLEAR_ERRORS, then START, and read ``STATUS``. RUNNING is set, or
   START_REFUSED shows why not.
5. Write ``INJECT`` once for each root task (one whose dependency count is 0).

A task whose dependency count reaches zero, or that is injected, is dispatched
instance by instance. A task that is injected while it also reaches zero is
dispatched twice, so only root tasks are injected.

Control
=======

The scheduler is either running or halted.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Running
     - Halted
   * - Completions
     - Taken, load decremented, task's I decremented
     - Taken (``cmp_ready`` high), load decremented, then discarded and
       counted in ``DISCARDED``
   * - Dispatch
     - One instance per cycle
     - Nothing is taken from the queue. Instances already in the dispatch
       and skid registers are offered until they transfer.
   * - Operations in the pipeline
     - Proceed
     - Complete, including insertions, parking and every list whose task has
       completed, which is read to its end. No pop starts.
   * - Memory commands
     - Refused
     - Accepted while IDLE is high and BIST_BUSY is low, refused otherwise
   * - ``INJECT``
     - Accepted. The reply returns when the task's bank takes it. The bank
       takes the task before its descriptor is read, so a double-bit error in
       that read halts the scheduler after a normal reply.
     - Refused

A completion is judged in the cycle after its transfer edge, by the state of
the scheduler and the core's load count in that cycle. ``rst_n``, STOP,
BIST_START and a double-bit error halt the scheduler. An ``INJECT`` still
waiting for its bank when the scheduler halts is dropped and comes back with
the error flag.

START is refused, with START_REFUSED set and nothing else changed, in any of
these cases:

- RUNNING is set.
- IDLE is low.
- Any core's load count is nonzero.
- BIST_BUSY is high.
- DBE_HALT is set and CLEAR_ERRORS is not written with START.
- STOP or BIST_START is written with START.

An accepted START clears the ready queue, credits, parked lists, the hold
register and the banks' ready holds, and sets RUNNING. It never clears the load
counters. They count through halts, so START waits until every core has
drained, and completions from before a restart cannot reach the new graph.
There is no resume. A run stopped by STOP starts again from a reloaded graph.

STOP while halted has no effect. BIST_START while BIST_BUSY is high is refused.

A completion from a core whose load count is zero sets UNDERFLOW, records the
first such core and is discarded, whether the scheduler runs or not. While
running, a completion for a task whose I is already 0 decrements the core's
load and changes nothing else, except that its I and D words are checked as in
Memory errors, so a corrected I word is written back and counted.

Memory BIST
-----------

BIST_START halts the scheduler and waits for IDLE. The march then clears
BIST_DONE, BIST_PASS and ``BIST_FAIL`` and runs March C- on all sixteen
memories at once through their BIST ports, with an idle cycle before and after
the BIST enables change. The elements are up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0) and up(r0) over indices 0 to 511, with data background
0 meaning all zeros. BIST_DONE is set exactly 5,124 ``clk`` cycles after the
march clears it, which is ten operations on each of the 512 words and two
cycles each to enter and leave the march. Afterwards every word is zero and the
scheduler stays halted, so the graph must be reloaded. ``rst_n`` during the
march stops it and leaves the memories partly written.

With INVERT_EXPECTED set, every comparator expects the inverted data, so a
working block ends with ``BIST_FAIL`` at 0xFFFF and BIST_PASS at 0.

Scheduling rules
================

- A completion decrements its task's instance count in I. When the count
  reaches zero, every task in the task's list (the successor count of slots
  from the first slot) gets one dependency decrement.
- A decrement of a dependency count that is already 0 changes nothing, except
  that its word is checked as in Memory errors, so a corrected word is written
  back and counted. When a count reaches zero the task is ready. Its
  descriptor is read and it enters the ready queue.
- The queue issues one instance per cycle, lowest priority value first,
  oldest insertion first among equals. Instances 0 to n-1 of a task go out in
  order, and its entry frees after the last.
- An instance goes to the core with the lowest load count when it is taken,
  the lowest core number among equals. A core at 3 takes nothing, and with
  every core at 3 the queue waits. A core at 3 takes its next instance at the
  earliest at the second edge after the transfer edge of the completion that
  frees it.
- A core's load count increments at the edge at which an instance for it is
  taken from the queue, and decrements at the edge after the transfer edge of
  a completion naming it.

Full queue
----------

A task that becomes ready asks for a credit, which is one free entry not
promised to anything else. Credits are granted in bank order while free
entries last, and none is granted while any list of parked tasks holds a task.
A task with a credit is always inserted.

A task without a credit still reads its descriptor. If an entry is still free
when it arrives, it takes it. Otherwise it waits in the queue's hold register,
which takes one task a cycle (port 0 first), and is decided in the next cycle
by the first of these that applies:

1. A free entry is left over after the credits of that cycle, and the task
   takes it.
2. An entry is reserved for a pop that has not started, and no parked task has
   a lower priority value than the task, which takes the reserved entry.
3. The worst entry that has dispatched no instance (highest priority value,
   newest among equals) has a higher priority value than the task. The task
   takes that entry and the displaced task is parked. When that entry issues
   its first instance in the same cycle, the decision waits a cycle.
4. The task is parked.

Steps 3 and 4 wait while the parking path is full.
While the hold register is occupied, the other tasks of its port wait in their
banks until the held task has left, and in the cycle in which it leaves the
register takes the other port's task, so with banks 0, 1 and 2 waiting together
they enter it in the order 0, 2, 1. There is one list of parked tasks for each
priority value. A parked task's I word holds the ID of the next task in its
list, or its own ID if it is the last.

While any list holds a task, every entry freed by a last instance is reserved
for a pop. One pop is in flight at a time. It takes the list of the lowest
priority value and returns its newest task, which reads its descriptor, is
inserted in its reserved entry, and has its I word restored from the
descriptor's instance count. Parked tasks therefore return lowest priority
value first, and newest first among equal priority values. Completions are
taken while the queue is full.

Latency and throughput
======================

The latency of a ready task is counted in rising ``clk`` edges from the
transfer edge of the completion that makes it ready to the transfer edge of its
instance 0 on the dispatch port. Without contention it is at most 14 cycles:
13 for a successor in the first four slots of the list and 14 for one in slots
five to eight.

A latency is uncontended when all of the following hold:

- The scheduler runs throughout. The completion brings its task's instance
  count to zero, and its decrement brings the successor's dependency count to
  zero.
- No other request meets it at a memory port, the crossbar or the queue. No
  other completion, list, decrement, descriptor read, pop, park or injection
  uses a memory or crossbar lane in a cycle it needs, a credit is free, no
  other queue entry goes before it and the dispatch and skid registers are
  empty.
- The successor is in the first eight slots of the list.
- ``dsp_ready`` is high and at least one core is below three.

Every other case counts as contention and has no bound. The ``latency`` run
prints ``FIGURE ready_latency_cycles N`` with the largest uncontended latency
it saw, and no other run prints that figure.

Under the peak load (single-instance tasks, each with four successors in four
different banks) the block takes at least 990 completions and dispatches at
least 990 instances in every 1,000 cycles of a steady window. The ``workload``
run measures both over one window of at least 1,000 cycles.

Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two decrements of one I or C count 1, 2 or 3 cycles apart
     - Both take effect without a stall, and the count ends two lower. The
       second sees the first through forwarding.
   * - One task in two lanes of one list, or in two lists
     - Two decrements, as above
   * - Completion read and ready-task read on one D memory in one cycle
     - The ready task's read goes first. The completion waits in its bank's
       request queue, and both complete. A completion also waits in the cycle
       after a pop's descriptor read and in the cycle of the pop's link read.
   * - Pop and injection for one bank in one cycle
     - The pop goes first, and the injection is taken in a later cycle
   * - Pop or injection and a dependency count reaching zero in one bank in
       one cycle
     - The pop or injection reads its descriptor first
   * - Lists of several banks waiting for the successor reader
     - Taken round robin over the banks
   * - Successors of one group (four consecutive slots of the list) for one
       bank
     - Delivered one per cycle in list order. The next group starts when
       every successor of this one is delivered.
   * - Two insertions in one cycle on different ports
     - Both inserted. Among equal priorities the port 0 task (bank 0 or 1)
       goes first.
   * - Two ready tasks in one cycle on one port (banks 0 and 1, or 2 and 3)
     - The lower bank's task is inserted, the other a cycle later and so
       younger
   * - Full queue, credits asked in one cycle
     - Free entries are granted in bank order, none while a list holds a
       task. The others go through the hold register.
   * - Full queue, new task with a lower priority value than the worst
       undispatched entry
     - The new task takes the entry and the displaced task is parked
   * - Full queue, no entry to displace
     - The new task is parked
   * - Entry freed while a list holds a task
     - The entry is reserved for a pop of the newest task of the lowest
       priority value
   * - Task without a credit while an entry waits for its pop
     - If no parked task has a lower priority value, the task takes the
       reserved entry. Otherwise it displaces or parks as above.
   * - Park and pop of one priority value close together
     - Both take effect. A pop does not start while a task of the lowest
       priority value is still on its way to its I word, and a park to the list
       of the pop in flight waits for that pop's link. No task is lost or
       returned twice.
   * - Completion release and an instance taken for one core at one edge
     - The load count is unchanged
   * - Completion for a core at zero load
     - UNDERFLOW is set with the core recorded if it is the first. The
       completion is discarded and the count stays 0, or becomes 1 if an
       instance for that core is taken at the same edge.
   * - Better task made ready while ``dsp_ready`` is low
     - The two instances already taken leave first, so the better task is
       dispatched third
   * - Memory command while running, while IDLE is low or while BIST_BUSY is
       high
     - Refused with the error flag. The memory is unchanged.
   * - BIST_START during traffic
     - The scheduler halts, completions are taken and discarded, the
       pipeline drains, then the march runs. The graph is lost.
   * - INJECT while halted
     - Refused with the error flag
   * - CLEAR_ERRORS in the cycle of a new error
     - The new error is recorded or counted
   * - Double-bit errors in one cycle
     - All halt. The record takes the lowest bank, and within a bank I before
       C before D. The successor store comes after every bank.
   * - Corrected words in one cycle
     - ``SBE_COUNT`` adds one for each bank that corrected a word of I, C or D
       in that cycle, and one if the successor reader corrected a word

Resets
======

``rst_n`` and ``ring_rst_n`` are each held low for at least three cycles of
their own clock, which must run.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - On assertion
     - ``cmp_ready`` and ``dsp_valid`` fall at once. An instance being offered
       is withdrawn and not transferred, and one in the skid register is lost.
       Every other ``clk`` register resets at the third rising edge after
       ``rst_n`` falls.
     - ``ring_out_valid`` falls at once, cutting short any frame being sent.
   * - Memories
     - Not written by the reset. Writes already issued complete. The graph is
       left as it was in mid-run, so it is reloaded.
     - Unchanged
   * - Registers
     - Reset values. The scheduler is halted, every load count is 0, the queue
       and lists are empty.
     - Unchanged. Scheduling keeps running.
   * - Ring accesses in progress
     - A command that meets the reset comes back with the error flag, unless
       its acknowledge had already reached the station. A memory write may or
       may not have been done. If ``rst_n`` ends first, the acknowledge rises
       at the third rising ``clk`` edge after ``rst_n`` rises, and the error
       reply follows as for a register access.
     - A command not yet taken by the ``clk`` side is dropped. One already
       taken completes without a reply.
   * - First access after release
     - ``cmp_ready`` rises at the third rising edge after ``rst_n`` rises, so
       a completion offered from the first cycle waits for it. It is then
       discarded while halted, counted in ``DISCARDED`` and sets UNDERFLOW,
       because every load is 0.
     - Input is taken from the fourth rising ``ring_clk`` edge after
       ``ring_rst_n`` rises. A frame begun earlier, such as one in the first
       cycle after release, is dropped without a reply and is sent again. A
       frame sent while the ``clk`` side still finishes a command taken before
       the reset waits for it and can time out.

A command that completed without a reply may have acted, so after a ring reset
the host reads ``MEM_ADDR`` back before continuing a burst and checks the queue
state before repeating an ``INJECT``. After ``rst_n``, cores that still hold
instances are reset or drained before START, because the cleared load counts
no longer cover them.

Memory errors
=============

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Kind
     - Read by
     - Single-bit error
     - Double-bit error
   * - D
     - Every completion, ready tasks, pops, injections
     - Corrected and counted. D is not written back, so every read counts
       again. A ready task whose word is corrected reaches the queue one cycle
       late.
     - Halt, recorded with the task ID. A completion still decrements I but
       its list is not read. A ready task is not inserted.
   * - S
     - The successor reader
     - Corrected and counted, not written back. The group is delivered one
       cycle late.
     - Halt, recorded with the word number. The decrements of that group and
       of the rest of its list are dropped.
   * - C
     - Dependency decrements
     - Corrected and counted. The corrected word is written back with the
       decrement.
     - Halt, recorded with the task ID. The decrement is dropped.
   * - I
     - Completions, pops (the link)
     - Corrected and counted. The corrected word is written back, or the
       word is restored from D on a pop.
     - Halt, recorded with the task ID. A completion is dropped. A pop's link
       is lost, which ends its list, and the tasks behind it stay parked until
       START.

A read that is forwarded ignores the raw word, so its error is neither counted
nor reported, and the following write-back replaces the word. Reads by memory
commands are not checked. Only the first double-bit error is recorded. After a
double-bit error the graph is reloaded, and START stays refused until
CLEAR_ERRORS.
