#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from tsu_model import (  # noqa: E402
    CONTROL_CLEAR_ERRORS, CONTROL_STOP, KIND_C, KIND_D, KIND_I, KIND_S,
    REG_CONTROL, REG_DBE_RECORD, REG_DISCARDED, REG_LOAD, REG_SBE_COUNT, REG_STATUS, REG_UNDERFLOW,
    STATUS_DBE_HALT, STATUS_IDLE, STATUS_RUNNING, STATUS_START_REFUSED, STATUS_UNDERFLOW,
    Graph, Scheduler, encode, flip, memory_address, successor_payload)

COMMAND = "python3 model/generate_cases.py"

# script operations, shared with the testbench
OP_WRITE = 0x01
OP_WRITE_RAW = 0x02
OP_START = 0x10
OP_STOP = 0x11
OP_INJECT = 0x12
OP_HOLD = 0x13
OP_LATENCY = 0x14
OP_WAIT_DISPATCHED = 0x15
OP_RELEASE = 0x16
OP_WAIT_QUIET = 0x17
OP_ORDER_START = 0x18
OP_ORDER_CHECK = 0x19
OP_DSP_STALL = 0x1A
OP_CHECK_REG = 0x1B
OP_DEPTH_PROBE = 0x1C
OP_DSP_RANDOM = 0x1D
OP_WAIT_CYCLES = 0x1E
OP_CHECK_WORDS = 0x1F
OP_CHECK_COUNTS = 0x20
OP_FLUSH = 0x21
OP_WAIT_REG = 0x22
OP_WRITE_REG = 0x23
OP_DSP_READY = 0x24
OP_MEASURE = 0x25
OP_BOGUS = 0x26
OP_CHECK_BACKLOG = 0x27
OP_STEP = 0x28
OP_RELEASE_TASK = 0x29
OP_FLOOD = 0x2A
OP_FLOOD_END = 0x2B
OP_FILL_START = 0x2C
OP_FILL = 0x2D
OP_FILL_REST = 0x2E
OP_RELEASE_PAIR = 0x2F
OP_CHECK_FULL = 0x30
OP_INJECT_PROMPT = 0x31
OP_RING_TRIAL = 0x32
OP_END = 0x3F

# expectation records
EXPECT_WORD = 0x11
EXPECT_COUNT = 0x12
EXPECT_ORDER = 0x14
EXPECT_LATENCY = 0x15

RANDOM_LATENCY = 1 << 16
DEPTHS = range(32, 65)


# One record a line, 24 hex digits: phase (8 bits), operation (8), key (16), value (64).
# The first line names the command that wrote the file.
def write_hex(path, records):
    lines = [f"// {COMMAND}"]
    for phase, op, key, value in records:
        lines.append(f"{phase & 0xFF:02x}{op & 0xFF:02x}{key & 0xFFFF:04x}{value & ((1 << 64) - 1):016x}")
    path.write_text("\n".join(lines) + "\n")


class Script:
    """A host script for the testbench, executed on the model as it is written."""

    def __init__(self, depth=48, pop_order="priority"):
        self.model = Scheduler(depth, pop_order)
        self.records = []
        self.expect = []
        self.phase = 0
        self.held = True
        self.outstanding = []
        self.counts = {}
        self.order = None
        self.orders = []

    def emit(self, op, key=0, value=0):
        self.records.append((self.phase, op, key, value))

    def next_phase(self):
        self.phase += 1

    # memories

    def load(self, graph):
        for kind, index, payload in graph.words():
            self.emit(OP_WRITE, memory_address(kind, index), payload)
            self.model.store(kind, index, encode(kind, payload))

    def plant(self, kind, index, word):
        self.emit(OP_WRITE_RAW, memory_address(kind, index), word)
        self.model.store(kind, index, word)

    # control and traffic

    def dispatch_all(self):
        while True:
            dispatch = self.model.dispatch()
            if dispatch is None:
                return
            core, task, instance = dispatch[:3]
            self.counts[task] = self.counts.get(task, 0) + 1
            self.outstanding.append((core, task, instance))
            if self.order is not None:
                self.order.append((task, instance))

    def complete_one(self):
        core, task, _ = self.outstanding.pop(0)
        self.model.complete(task, core)
        self.dispatch_all()

    def drain(self):
        while self.outstanding:
            self.complete_one()

    def start(self, accepted=True):
        self.emit(OP_START, 0, 1 if accepted else 0)
        result = self.model.start()
        assert result == accepted, "start outcome differs from the script"
        if result:
            self.counts = {}
        self.dispatch_all()

    def stop(self):
        self.emit(OP_STOP)
        self.model.control(CONTROL_STOP)

    def clear_errors(self):
        self.write_reg(REG_CONTROL, CONTROL_CLEAR_ERRORS)

    def write_reg(self, address, data, error=False):
        self.emit(OP_WRITE_REG, address, (int(error) << 32) | data)
        assert self.model.register_write(address, data) == error
        self.dispatch_all()

    def inject(self, task):
        self.emit(OP_INJECT, task)
        self.model.inject(task)
        self.dispatch_all()

    def hold(self, on, spacing=1):
        self.emit(OP_HOLD, 0, (spacing << 1) | int(on))
        self.held = on
        if not on:
            self.drain()

    def port_ready(self, ready):
        self.emit(OP_DSP_READY, 0, int(ready))
        self.model.port_ready(ready)
        self.dispatch_all()

    def latency(self, cycles, spread=False):
        self.emit(OP_LATENCY, 0, cycles | (RANDOM_LATENCY if spread else 0))

    def release(self, spacing=1):
        """Completes what is held now; later dispatches stay held."""
        self.emit(OP_RELEASE, 0, spacing)
        count = len(self.outstanding)
        for _ in range(count):
            self.complete_one()

    def release_task(self, task, spacing=1):
        """Completes the held instances of one task."""
        self.emit(OP_RELEASE_TASK, task, spacing)
        chosen = [entry for entry in self.outstanding if entry[1] == task]
        for entry in chosen:
            self.outstanding.remove(entry)
            self.model.complete(task, entry[0])
            self.dispatch_all()

    def release_pair(self, first, second, gap):
        """Completes the held instance of one task, and of another gap cycles later."""
        self.emit(OP_RELEASE_PAIR, first, (gap << 16) | second)
        for task in (first, second):
            entry = next(entry for entry in self.outstanding if entry[1] == task)
            self.outstanding.remove(entry)
            self.model.complete(task, entry[0])
            self.dispatch_all()

    def fill(self, tasks):
        """Injects tasks until the queue is full at the testbench's probed depth, and keeps the rest
        for fill_rest, so the model injects them all."""
        self.emit(OP_FILL_START)
        for task in tasks:
            self.emit(OP_FILL, task)
            self.model.inject(task)
            self.dispatch_all()

    def fill_rest(self):
        self.emit(OP_FILL_REST)

    def inject_prompt(self, task, edges):
        """An injection that must be answered without the error flag by the given ring edge."""
        self.emit(OP_INJECT_PROMPT, task, edges)
        self.model.inject(task)
        self.dispatch_all()

    def ring_trial(self, first, task, busy, cut, read):
        """Completes the held instance of first, then every held instance of busy, if given, back to
        back, and injects task meanwhile. A time-out, or ring_rst_n when cut is set, meets the
        injection, and the next command is a read or a write."""
        burst = busy is not None
        self.emit(OP_RING_TRIAL, first, (int(burst) << 43) | ((busy or 0) << 32) | (int(read) << 17) | (int(cut) << 16) | task)
        held = [entry for entry in self.outstanding if entry[1] == first]
        if burst:
            held += [entry for entry in self.outstanding if entry[1] == busy]
        for entry in held:
            self.outstanding.remove(entry)
            self.model.complete(entry[1], entry[0])
            self.dispatch_all()
        self.model.inject(task)
        self.dispatch_all()

    def flush(self):
        self.emit(OP_FLUSH)
        self.drain()

    def wait_dispatched(self, task, count):
        while not self.held and self.outstanding and self.counts.get(task, 0) < count:
            self.complete_one()
        assert self.counts.get(task, 0) >= count, f"model never dispatched {count} of task {task}"
        self.emit(OP_WAIT_DISPATCHED, task, count)

    def wait_quiet(self):
        self.emit(OP_WAIT_QUIET)
        if not self.held:
            self.drain()

    def wait_cycles(self, cycles):
        self.emit(OP_WAIT_CYCLES, 0, cycles)

    def register(self, address):
        error, value = self.model.register_read(address)
        assert not error
        return value

    def check_reg(self, address, mask=0xFFFFFFFF, poll=False):
        value = self.register(address) & mask
        self.emit(OP_WAIT_REG if poll else OP_CHECK_REG, address, (mask << 32) | value)

    def halted_check(self):
        """Waits for the halt to settle, then compares STATUS."""
        mask = STATUS_RUNNING | STATUS_IDLE | STATUS_DBE_HALT | STATUS_UNDERFLOW | STATUS_START_REFUSED
        self.check_reg(REG_STATUS, mask, poll=True)

    def bogus(self, task, core):
        self.emit(OP_BOGUS, task, core)
        self.model.complete(task, core)
        self.dispatch_all()

    def flood(self, task, core, count):
        """Completions from an empty core, offered back to back beside the ring commands that
        follow, until flood_end. The scheduler stays halted throughout."""
        assert not self.model.running
        self.emit(OP_FLOOD, task, (core << 32) | count)
        for _ in range(count):
            self.model.complete(task, core)

    def flood_end(self):
        assert not self.model.running
        self.emit(OP_FLOOD_END)

    def order_start(self):
        self.emit(OP_ORDER_START)
        self.order = []

    def order_check(self):
        self.emit(OP_ORDER_CHECK)
        self.orders.append((self.phase, self.order, dict(self.model.popped)))
        self.order = None

    def check_counts(self, tasks):
        self.emit(OP_CHECK_COUNTS)
        for task in sorted(tasks):
            self.expect.append((self.phase, EXPECT_COUNT, task, self.counts.get(task, 0)))

    def check_words(self, words):
        if self.model.running:
            self.stop()
            self.halted_check()
        self.emit(OP_CHECK_WORDS)
        for kind, index in words:
            word = self.model.word(kind, index)
            assert word is not None
            self.expect.append((self.phase, EXPECT_WORD, memory_address(kind, index), word))

    def end(self):
        self.emit(OP_END)


def graph_words(graph, kinds=(KIND_C, KIND_I)):
    words = []
    for kind in kinds:
        if kind == KIND_S:
            words += [(KIND_S, word) for word in sorted({slot >> 2 for slot in graph.slots})]
        else:
            words += [(kind, task) for task in sorted(graph.tasks)]
    return words


def order_records(phase, order, depth, groups):
    records = []
    for position, (task, instance) in enumerate(order):
        value = (depth << 48) | (groups[position] << 32) | (task << 16) | instance
        records.append((phase, EXPECT_ORDER, position, value))
    return records


def exact_groups(order, popped_priority):
    """One group for each dispatch, except runs of popped tasks of one priority, which may come in any order."""
    groups = []
    group = 0
    previous = None
    for task, _ in order:
        key = popped_priority.get(task)
        if key is None or key != previous:
            group += 1
        groups.append(group)
        previous = key
    return groups


# graphs

def workload_graph(width, layers):
    """Layers of groups of four tasks, each group naming the next layer's group in one shared list.

    Every task has four successors in four banks and every successor four predecessors.
    Sharing a list between the four tasks of a group keeps the ring load short.
    """
    graph = Graph()
    for layer in range(layers):
        for position in range(width):
            graph.add(layer * width + position, priority=16, kernel=0x100 + layer)
    for layer in range(layers - 1):
        for group in range(width // 4):
            first = layer * width + 4 * group
            successors = [first + width + lane for lane in range(4)]
            slot = 4 * (first // 4)
            for task in range(first, first + 4):
                entry = graph.tasks[task]
                entry.first_slot = slot
                entry.successors = successors
            for lane, successor in enumerate(successors):
                graph.slots[slot + lane] = successor
    for layer in range(1, layers):
        for position in range(width):
            graph.dependencies[layer * width + position] = 4
    return graph


def latency_graph():
    graph = Graph()
    blockers = [4, 5, 6, 7]
    for blocker in blockers:
        graph.add(blocker, priority=200, kernel=blocker)
        graph.dependencies[blocker] = 16383
    pairs = []
    index = 0
    for lane in range(4):
        for position in range(1, 9):
            predecessor = 64 + index
            target_bank = (lane + position) % 4
            target = 256 + 4 * index + target_bank
            graph.add(predecessor, priority=8, kernel=0x2000 + index)
            graph.add(target, priority=9, kernel=0x1000 + index)
            successors = []
            for group in range(2):
                members = [(group * 4) + slot + 1 for slot in range(4)]
                if position in members:
                    others = [blockers[bank] for bank in range(4) if bank != target_bank]
                    chosen = []
                    for member in members:
                        chosen.append(target if member == position else others.pop(0))
                else:
                    chosen = [blockers[(bank + index) % 4] for bank in range(4)]
                successors += chosen
            graph.link(predecessor, 4 * (8 + 3 * index) + lane, successors)
            pairs.append((predecessor, target, position))
            index += 1
    return graph, pairs


class Slots:
    def __init__(self, first=0):
        self.next = first

    def take(self, count, lane=None):
        if lane is not None:
            while self.next % 4 != lane:
                self.next += 1
        first = self.next
        self.next += count
        return first


# runs

def case_workload(width=40, layers=30):
    script = Script()
    graph = workload_graph(width, layers)

    # DISCARDED saturates under completions offered while the graph loads
    script.flood(0, 5, 0x10000 + 500)
    script.load(graph)
    script.flood_end()
    script.check_reg(REG_DISCARDED)
    script.check_reg(REG_UNDERFLOW)
    script.clear_errors()
    script.check_reg(REG_DISCARDED)
    script.start()
    script.hold(False)
    script.latency(16)
    script.port_ready(False)
    for position in range(width):
        script.inject(position)
    script.wait_cycles(20)
    script.emit(OP_MEASURE, 0, 150)
    script.port_ready(True)
    script.wait_quiet()
    script.check_counts(graph.tasks)
    sample = [task for task in sorted(graph.tasks) if task % 29 == 3]
    script.check_words([(KIND_C, task) for task in sample] + [(KIND_I, task) for task in sample])
    script.end()
    return script


def case_latency():
    script = Script()
    graph, pairs = latency_graph()
    script.load(graph)
    script.start()
    script.hold(False)
    script.latency(2)
    for predecessor, target, _ in pairs:
        script.inject(predecessor)
        script.wait_dispatched(target, 1)
        script.wait_quiet()
    script.check_counts(graph.tasks)
    script.check_words([(KIND_C, target) for _, target, _ in pairs] + [(KIND_I, predecessor) for predecessor, _, _ in pairs])
    script.end()
    for predecessor, target, position in pairs:
        limit = 13 if position <= 4 else 14
        script.expect.append((script.phase, EXPECT_LATENCY, target, (predecessor << 32) | (limit << 16) | position))
    return script


def hazard_graph():
    graph = Graph()
    slots = Slots(0)
    ids = iter(range(8, 2048))
    blockers = [0, 1, 2, 3]
    for blocker in blockers:
        graph.add(blocker, priority=250, kernel=0x3000 + blocker)
        graph.dependencies[blocker] = 16383
    plan = {"instance": [], "counter": [], "inject": []}

    def new(priority=40, instances=1, kernel=None):
        task = next(ids)
        graph.add(task, priority=priority, kernel=task if kernel is None else kernel, instances=instances)
        return task

    # instance counter hazards: completions 1, 2 and 3 cycles apart
    for spacing, instances in ((1, 2), (2, 2), (3, 2), (1, 4), (2, 3)):
        task = new(instances=instances)
        follower = new(priority=41)
        graph.link(task, slots.take(1), [follower])
        plan["instance"].append((task, instances, spacing, follower))

    # dependency counter hazards from two predecessors
    for spacing in (1, 2, 3):
        target = new(priority=42)
        first = new()
        second = new()
        graph.link(first, slots.take(1), [target])
        graph.link(second, slots.take(1), [target])
        plan["counter"].append((first, second, spacing, target))

    # one counter named twice in one list, 1, 2 and 3 groups apart, and in adjacent lanes
    for gap in (1, 2, 3):
        target = new(priority=43)
        owner = new()
        successors = [target] + [blockers[(slot + gap) % 4] for slot in range(4 * gap - 1)] + [target]
        graph.link(owner, slots.take(len(successors), lane=gap % 4), successors)
        plan["inject"].append(owner)
    twice = new(priority=44)
    owner = new()
    graph.link(owner, slots.take(2, lane=2), [twice, twice])
    plan["inject"].append(owner)
    four = new(priority=44)
    owner = new()
    graph.link(owner, slots.take(4, lane=0), [four] * 4)
    plan["inject"].append(four and owner)

    # eight successors in bank 2
    owner = new(priority=30)
    while owner % 4 != 2:
        owner = new(priority=30)
    same_bank = []
    while len(same_bank) < 8:
        task = new(priority=45 + len(same_bank))
        if task % 4 == 2:
            same_bank.append(task)
        else:
            graph.dependencies[task] = 0
    graph.link(owner, slots.take(8, lane=1), same_bank)
    plan["inject"].append(owner)

    # multi-instance tasks, and a zero count that completes nothing
    five = new(priority=20, instances=5)
    after_five = new(priority=21)
    graph.link(five, slots.take(1, lane=3), [after_five])
    zero = new(priority=22, instances=0)
    after_zero = new(priority=23)
    graph.link(zero, slots.take(1), [after_zero])
    large = new(priority=60, instances=300)
    widest = new(priority=61, instances=2047)
    plan["inject"] += [five, zero, large, widest]
    return graph, plan


def store_graph():
    """Five lists, starting at every lane, that fill all 8,192 slots.

    The words inside the lists repeat one pattern of four tasks in four banks, so that loading
    them needs only the command frame. The first and last word of each list name tasks of
    their own, so that a slot read too many or too few at an unaligned end is seen.
    """
    graph = Graph()
    common = [1024, 1025, 1026, 1027]
    roots = [2040, 2041, 2042, 2043, 2044]
    lengths = [2047, 2047, 2047, 2047, 4]
    for task in common:
        graph.add(task, priority=7, kernel=task)
    for root in roots:
        graph.add(root, priority=3, kernel=root)
    edges = iter(range(1100, 1300))
    first = 0
    for root, length in zip(roots, lengths):
        names = []
        for slot in range(first, first + length):
            word = slot >> 2
            if word == first >> 2 or word == (first + length - 1) >> 2:
                task = next(edges)
                graph.add(task, priority=5, kernel=task)
                names.append(task)
            else:
                names.append(common[slot & 3])
        graph.link(root, first, names)
        first += length
    sentinel = 1027
    graph.dependencies[sentinel] = graph.dependency(sentinel) + 1
    return graph, roots


def case_lists():
    script = Script()
    graph, plan = hazard_graph()
    script.next_phase()
    script.load(graph)
    script.start()
    script.hold(True)
    for task, instances, spacing, follower in plan["instance"]:
        script.inject(task)
        script.wait_dispatched(task, instances)
        script.release(spacing)
        script.wait_dispatched(follower, 1)
        script.flush()
    for first, second, spacing, target in plan["counter"]:
        script.inject(first)
        script.inject(second)
        script.wait_dispatched(first, 1)
        script.wait_dispatched(second, 1)
        script.release(spacing)
        script.wait_dispatched(target, 1)
        script.flush()
    script.hold(False)
    script.latency(3)
    for task in plan["inject"]:
        script.inject(task)
    script.wait_quiet()
    script.check_counts(graph.tasks)
    script.check_words(graph_words(graph))

    script.next_phase()
    script.stop()
    script.halted_check()
    store, roots = store_graph()
    script.load(store)
    script.start()
    script.latency(24, spread=True)
    for root in roots:
        script.inject(root)
    script.wait_quiet()
    script.check_counts(store.tasks)
    script.check_words(graph_words(store))

    # two instances are taken while dsp_ready is low, so a better task made ready then goes third
    script.next_phase()
    stalled = Graph()
    waiting = simple_tasks(stalled, 1800, 4, priority=100, kernel=0x100)
    urgent = 1804
    stalled.add(urgent, priority=5, kernel=0x0F0)
    script.load(stalled)
    script.start()
    script.latency(4)
    script.order_start()
    script.port_ready(False)
    for task in waiting:
        script.inject(task)
    script.wait_cycles(20)
    script.inject(urgent)
    script.wait_cycles(20)
    script.port_ready(True)
    script.wait_quiet()
    script.order_check()
    script.check_counts(stalled.tasks)

    # Four tasks made ready in one cycle, one per bank. Banks 1 and 3 share a
    # queue port with banks 0 and 2, so their tasks wait in the ready hold,
    # whose two entries each see instance counts of alternating bits.
    script.next_phase()
    script.stop()
    script.halted_check()
    held = Graph()
    for group, instances in enumerate((1365, 1365, 682, 682)):
        root = 1700 + group
        held.add(root, priority=1, kernel=root)
        members = [1720 + 4 * group + bank for bank in range(4)]
        for bank, task in enumerate(members):
            held.add(task, priority=2, instances=instances if bank & 1 else 1, kernel=task)
        held.link(root, 4000 + 4 * group, members)
    script.load(held)
    script.start()
    script.latency(3)
    for group in range(4):
        script.inject(1700 + group)
        script.wait_quiet()
    script.check_counts(held.tasks)
    script.end()
    phase, order, _ = script.orders[-1]
    assert [task for task, _ in order] == waiting[:2] + [urgent] + waiting[2:]
    script.expect += order_records(phase, order, 0, list(range(1, len(order) + 1)))
    return script


def simple_tasks(graph, first, count, priority, instances=1, kernel=0):
    tasks = list(range(first, first + count))
    for task in tasks:
        graph.add(task, priority=priority, instances=instances, kernel=kernel + task)
    return tasks


def case_full_queue(depth):
    script = Script(depth=depth)
    graph = Graph()
    big = 100
    graph.add(big, priority=250, instances=50, kernel=0x1234)
    queued = simple_tasks(graph, 101, 47, priority=100, kernel=0x100)
    urgent = 148
    graph.add(urgent, priority=5, kernel=0x55)
    late = 149
    graph.add(late, priority=100, kernel=0x66)
    last = 150
    graph.add(last, priority=250, kernel=0x77)

    # tasks made ready together wait behind full cores, then leave in priority and insertion order
    root = 160
    graph.add(root, priority=1, kernel=0x0160)
    filler = 161
    graph.add(filler, priority=0, instances=48, kernel=0x0161)
    together = [170, 168, 171, 169]
    for task in together:
        graph.add(task, priority=50, kernel=task)
    apart = {173: 40, 172: 60, 175: 45, 174: 70}
    for task, priority in apart.items():
        graph.add(task, priority=priority, kernel=task)
    graph.link(root, 0, together + list(apart))
    script.next_phase()
    script.load(graph)
    script.start()
    script.hold(True)
    script.inject(root)
    script.wait_dispatched(root, 1)
    script.inject(filler)
    script.wait_dispatched(filler, 47)
    script.release_task(root)
    script.wait_dispatched(filler, 48)
    script.wait_cycles(60)
    script.check_reg(REG_LOAD)
    script.order_start()
    script.release(12)
    script.wait_quiet()
    script.order_check()
    script.flush()

    # displacement and parking with every core at three; the queue's depth is read once it is full
    script.next_phase()
    script.inject(big)
    script.wait_dispatched(big, 48)
    script.check_reg(REG_LOAD)
    for task in queued:
        script.inject(task)
    script.emit(OP_DEPTH_PROBE)
    script.inject(urgent)
    script.inject(late)
    script.inject(last)
    script.check_reg(REG_STATUS, STATUS_RUNNING)
    script.order_start()
    script.latency(12)
    script.hold(False, spacing=12)
    script.wait_quiet()
    script.order_check()
    script.check_counts(graph.tasks)
    script.check_words([(KIND_I, task) for task in [big, urgent, late, last] + queued[-20:]])

    # heavy traffic with parking and a long dispatch stall
    script.next_phase()
    script.stop()
    script.halted_check()
    heavy, roots = fanout_graph(11)
    script.load(heavy)
    script.start()
    script.hold(True)
    for root in roots:
        script.inject(root)
    for root in roots:
        script.wait_dispatched(root, 1)
    script.latency(40, spread=True)
    script.emit(OP_DSP_STALL, 0, 60)
    script.hold(False)
    script.emit(OP_DSP_RANDOM, 0, 10)
    script.wait_quiet()
    script.emit(OP_CHECK_BACKLOG, 0, 64)
    script.emit(OP_DSP_RANDOM, 0, 0)
    script.check_counts(heavy.tasks)
    script.check_words([(KIND_C, task) for task in sorted(heavy.tasks)] + [(KIND_I, task) for task in sorted(heavy.tasks)[::4]])

    # Every core at three and the queue full at the probed depth. Each pair of
    # completions makes a task ready through the first one's list and frees a
    # core for the last instance of the best entry, at a gap that moves that
    # instance across the held task's decision. The task displaces the worst
    # entry, or in the last pair is parked. However the two meet, the queue
    # must be full again once nothing is in flight.
    script.next_phase()
    edge, pairs, fills = edge_graph()
    script.load(edge)
    script.start()
    script.hold(True)
    for first, second in pairs:
        script.inject(first)
        script.inject(second)
    script.inject(EDGE_FILLER)
    script.wait_dispatched(EDGE_FILLER, edge.tasks[EDGE_FILLER].instances)
    script.inject(EDGE_CHAIN)
    script.fill(fills)
    for (first, second), gap in zip(pairs, EDGE_GAPS + (EDGE_PARK_GAP,)):
        script.release_pair(first, second, gap)
        script.emit(OP_CHECK_FULL)

    # a task of bank 1 injected while a list of 96 makes bank 1's counts reach zero one after another
    script.next_phase()
    first, second = pairs[-1]
    script.release_pair(first, second, 16)
    script.inject_prompt(EDGE_INJECTED, 32)
    script.fill_rest()
    script.hold(False)
    script.wait_quiet()
    script.check_counts(edge.tasks)
    script.end()
    return script


EDGE_GAPS = (8, 9, 10, 11, 12)
EDGE_PARK_GAP = 10
EDGE_FILLER = 700
EDGE_CHAIN = 740
EDGE_PARKED = 750
EDGE_INJECTED = 905


def edge_graph():
    """Tasks for the full queue's edge cases.

    The first task of each displacing pair names the next task of a chain,
    whose two instances make it the best entry for the following pair. The
    parking pair's first task names a task that goes after every fill, and the
    last pair's first task names 96 tasks of bank 1. The fills are alike, so
    that loading them needs only the command frame.
    """
    graph = Graph()
    pairs = [(720 + 2 * index, 721 + 2 * index) for index in range(len(EDGE_GAPS) + 2)]
    graph.add(EDGE_FILLER, priority=0, instances=48 - 2 * len(pairs), kernel=0x0700)
    for first, second in pairs:
        graph.add(first, priority=0, kernel=first)
        graph.add(second, priority=0, kernel=second)
    chain = list(range(EDGE_CHAIN, EDGE_CHAIN + len(EDGE_GAPS) + 1))
    for index, task in enumerate(chain):
        graph.add(task, priority=100 + index, instances=2, kernel=task)
    fills = bank_tasks(800, 63, (0, 2, 3))
    for task in fills:
        graph.add(task, priority=250, kernel=0x0800)
    graph.add(EDGE_PARKED, priority=251, kernel=EDGE_PARKED)
    graph.add(EDGE_INJECTED, priority=253, kernel=EDGE_INJECTED)
    stream = bank_tasks(1537, 96, (1,))
    for task in stream:
        graph.add(task, priority=252, kernel=0x0900)
    for index, successor in enumerate(chain[1:] + [EDGE_PARKED]):
        graph.link(pairs[index][0], 4096 + index, [successor])
    graph.link(pairs[-1][0], 4112, stream)
    return graph, pairs, fills


def fanout_graph(seed):
    rng = random.Random(seed)
    graph = Graph()
    slots = Slots(0)
    roots = list(range(1500, 1504))
    for root in roots:
        graph.add(root, priority=rng.randrange(256), kernel=root)
    middle = list(range(200, 296))
    leaves = list(range(600, 696))
    for task in middle + leaves:
        graph.add(task, priority=rng.randrange(256), instances=rng.choice((1, 1, 1, 2, 3)), kernel=rng.randrange(1 << 14))
    for index, root in enumerate(roots):
        graph.link(root, slots.take(24, lane=index % 4), middle[24 * index:24 * index + 24])
    predecessors = {task: [] for task in middle}
    for leaf in leaves:
        for task in rng.sample(middle, rng.randrange(1, 5)):
            predecessors[task].append(leaf)
    for task in middle:
        if predecessors[task]:
            graph.link(task, slots.take(len(predecessors[task]), lane=rng.randrange(4)), predecessors[task])
    return graph, roots


def case_park_order():
    script = Script(pop_order="priority")
    graph = Graph()
    filler = 0
    graph.add(filler, priority=0, instances=48, kernel=0x3FFF)
    urgent = simple_tasks(graph, 1, 48, priority=0)
    middle = simple_tasks(graph, 49, 48, priority=10)
    late = simple_tasks(graph, 97, 48, priority=200)
    script.load(graph)
    script.start()
    script.hold(True)
    script.inject(filler)
    script.wait_dispatched(filler, 48)
    for task in urgent + middle + late:
        script.inject(task)
    script.order_start()
    script.latency(8)
    script.hold(False, spacing=8)
    script.wait_quiet()
    script.order_check()
    script.check_counts(graph.tasks)
    phase, order, _ = script.orders[0]
    groups = [1 if task in urgent else 2 if task in middle else 3 for task, _ in order]
    script.expect += order_records(phase, order, 0, groups)

    # one task of every priority value, made ready worst first, so that each
    # displaces the worst entry and every list is pushed and popped once
    script.next_phase()
    script.stop()
    script.halted_check()
    every = Graph()
    filler = 1000
    every.add(filler, priority=0, instances=48, kernel=0x1000)
    ladder = list(range(1200, 1456))
    for task in ladder:
        every.add(task, priority=1455 - task, kernel=task)
    for kind, index, payload in every.words():
        if kind != KIND_C:
            script.emit(OP_WRITE, memory_address(kind, index), payload)
            script.model.store(kind, index, encode(kind, payload))
    script.start()
    script.hold(True)
    script.inject(filler)
    script.wait_dispatched(filler, 48)
    for task in ladder:
        script.inject(task)
    script.order_start()
    script.hold(False, spacing=4)
    script.wait_quiet()
    script.order_check()
    script.check_counts(every.tasks)
    script.end()
    phase, order, _ = script.orders[1]
    assert [task for task, _ in order] == ladder[::-1]
    script.expect += order_records(phase, order, 0, list(range(1, len(order) + 1)))
    return script


def bank_tasks(first, count, banks):
    """The first count task IDs from first on that live in the given banks."""
    tasks = []
    task = first
    while len(tasks) < count:
        if task % 4 in banks:
            tasks.append(task)
        task += 1
    return tasks


def case_entries(depth=32):
    """Port 0 writes the lowest free entry and port 1 the highest, so a queue filled
    through one port, one injection at a time, puts that port's next entry at every
    position. A partial drain in priority order then frees entries all over the queue,
    and the other port refills them."""
    script = Script(depth=depth)
    graph = Graph()
    fills = []
    for phase, (first, second) in enumerate((((0, 1), (2, 3)), ((2, 3), (0, 1)))):
        base = 200 + 200 * phase
        partial = base
        rest = base + 1
        graph.add(partial, priority=0, instances=16, kernel=0x2000 + partial)
        graph.add(rest, priority=0, instances=32, kernel=0x2000 + rest)
        filled = bank_tasks(base + 4, 32, first)
        holes = bank_tasks(base + 100, 16, second)
        for index, task in enumerate(filled):
            graph.add(task, priority=64 + (13 * index) % 32, kernel=task)
        for index, task in enumerate(holes):
            graph.add(task, priority=56 + (5 * index) % 16, kernel=task)
        fills.append((partial, rest, filled, holes))

    # A credit race. X and Y have one priority value and reach zero a cycle
    # apart, X on port 1 and Y on port 0, while the queue is full. Dispatch
    # resumes at a different cycle on each pass and then takes an entry every
    # cycle, from sixteen tasks that go before X and Y, so X always finds a
    # credit or a free entry no later than Y.
    before_x, before_y = 601, 603
    race_x, race_y = 606, 608
    cores = 605
    graph.add(before_x, priority=0, kernel=0x0601)
    graph.add(before_y, priority=0, kernel=0x0603)
    graph.add(race_x, priority=50, kernel=0x0606)
    graph.add(race_y, priority=50, kernel=0x0608)
    graph.add(cores, priority=1, instances=46, kernel=0x0605)
    graph.link(before_x, 2000, [race_x])
    graph.link(before_y, 2004, [race_y])
    front = simple_tasks(graph, 620, 16, priority=10, kernel=0x0600)
    back = simple_tasks(graph, 640, 18, priority=100, kernel=0x0600)
    for index, task in enumerate(front + back):
        graph.tasks[task].priority += index
    script.load(graph)

    for partial, rest, filled, holes in fills:
        script.next_phase()
        script.start()
        script.hold(True)
        script.inject(partial)
        script.wait_dispatched(partial, 16)
        script.inject(rest)
        script.wait_dispatched(rest, 32)
        for task in filled:
            script.inject(task)
        script.order_start()
        script.release_task(partial)
        script.wait_dispatched(partial, 16)
        for task in holes:
            script.inject(task)
        script.hold(False)
        script.wait_quiet()
        script.order_check()
        script.check_counts([partial, rest] + filled + holes)
        script.stop()
        script.halted_check()

    # the passes resume dispatch from before X asks for its credit to after Y arrives
    for delay in range(4, 13):
        script.next_phase()

        # counts that the previous pass used up
        for kind, task, payload in ((KIND_I, before_x, 1), (KIND_I, before_y, 1), (KIND_C, race_x, 1), (KIND_C, race_y, 1)):
            script.emit(OP_WRITE, memory_address(kind, task), payload)
            script.model.store(kind, task, encode(kind, payload))
        script.start()
        script.hold(True)
        script.inject(before_x)
        script.inject(before_y)
        script.inject(cores)
        script.wait_dispatched(cores, 46)
        for task in front + back[:16]:
            script.inject(task)
        script.order_start()
        script.port_ready(False)
        script.release_task(cores)
        for task in back[16:]:
            script.inject(task)
        script.wait_cycles(80)
        script.release_task(before_x)
        script.release_task(before_y)
        script.wait_cycles(delay)
        script.port_ready(True)
        script.hold(False)
        script.wait_quiet()
        script.order_check()
        script.check_counts([before_x, before_y, race_x, race_y, cores] + front + back)
        script.stop()
        script.halted_check()
    script.end()

    for phase, order, popped in script.orders:
        script.expect += order_records(phase, order, 0, exact_groups(order, popped))
    return script


def secded_graph(blocked=False, single_successor=False, first_slot=16, root=40):
    graph = Graph()
    tasks, joined = [32, 33, 34, 35], 48
    graph.add(root, priority=1, kernel=0x0ABC)
    graph.add(tasks[0], priority=2, kernel=0x1111)
    graph.add(tasks[1], priority=3, kernel=0x2222, instances=2)
    graph.add(tasks[2], priority=4, kernel=0x3333)
    graph.add(tasks[3], priority=5, kernel=0x0444)
    graph.add(joined, priority=6, kernel=0x0555)
    graph.link(root, first_slot, tasks[:1] if single_successor else tasks)
    graph.link(tasks[2], 24, [joined])
    graph.link(tasks[3], 25, [joined])
    if blocked:
        for task in tasks[1:]:
            graph.dependencies[task] = 5
    return graph, root, tasks, joined


def group_graph(first_slot):
    """A root whose list names eight tasks, each with a dependency count of 5."""
    graph = Graph()
    root = 40
    graph.add(root, priority=1, kernel=0x0ABC)
    successors = list(range(32, 40))
    for task in successors:
        graph.add(task, priority=2, kernel=task)
        graph.dependencies[task] = 5
    graph.link(root, first_slot, successors)
    return graph, root


def saturation_graph(tasks, instances, slots):
    """Tasks of many instances that share one list of the given length. The list names one task
    of each bank in turn, whose dependency count is 0 and stays 0."""
    graph = Graph()
    sinks = [0, 1, 2, 3]
    for sink in sinks:
        graph.add(sink, priority=255, kernel=0x0F00 + sink)
        graph.dependencies[sink] = 0
    for slot in range(slots):
        graph.slots[slot] = sinks[slot % 4]
    for task in tasks:
        entry = graph.add(task, priority=20, kernel=0x0E00, instances=instances)
        entry.first_slot = 0
        entry.successors = [sinks[slot % 4] for slot in range(slots)]
    return graph


def case_secded():
    script = Script()
    errors = STATUS_RUNNING | STATUS_DBE_HALT

    def begin(graph, *plants):
        script.next_phase()
        script.load(graph)
        for plant in plants:
            script.plant(*plant)
        script.clear_errors()
        script.start()
        script.hold(True)

    def finish(graph):
        script.hold(False)
        script.wait_quiet()
        script.check_reg(REG_SBE_COUNT)
        script.check_reg(REG_DBE_RECORD)
        script.check_reg(REG_STATUS, errors)
        script.check_counts(graph.tasks)
        script.check_words(graph_words(graph, (KIND_D, KIND_S, KIND_C, KIND_I)))
        script.stop()
        script.halted_check()

    # single errors, corrected and counted, in each memory kind
    graph, root, tasks, joined = secded_graph()
    begin(graph, (KIND_D, tasks[0], flip(encode(KIND_D, graph.tasks[tasks[0]].payload()), 50)))
    script.inject(root)
    script.wait_dispatched(root, 1)
    script.release()
    script.wait_dispatched(tasks[0], 1)
    script.check_reg(REG_SBE_COUNT)
    finish(graph)

    begin(graph, (KIND_S, 4, flip(encode(KIND_S, graph_word(graph, 4)), 7)))
    script.inject(root)
    finish(graph)

    begin(graph, (KIND_C, joined, flip(encode(KIND_C, 2), 20)))
    script.inject(root)
    finish(graph)

    begin(graph, (KIND_I, tasks[1], flip(encode(KIND_I, 2), 0)))
    script.inject(root)
    finish(graph)

    # double errors halt the scheduler and are recorded
    def double(graph, kind, index, word, *bits):
        begin(graph, (kind, index, flip(word, *bits)))
        script.inject(root)
        script.wait_dispatched(root, 1)
        script.release()
        script.halted_check()
        script.check_reg(REG_DBE_RECORD)
        script.check_reg(REG_SBE_COUNT)
        script.start(accepted=False)
        script.halted_check()
        script.flush()
        script.check_counts(graph.tasks)
        damaged = [(kind, index)] if kind in (KIND_D, KIND_S) else []
        script.check_words(graph_words(graph, (KIND_C, KIND_I)) + damaged)
        script.clear_errors()
        script.halted_check()

    blocked, root, tasks, joined = secded_graph(blocked=True)
    double(blocked, KIND_D, tasks[0], encode(KIND_D, blocked.tasks[tasks[0]].payload()), 3, 60)
    double(blocked, KIND_S, 4, encode(KIND_S, graph_word(blocked, 4)), 12, 13)
    alone, root, tasks, joined = secded_graph(single_successor=True)
    double(alone, KIND_C, tasks[0], encode(KIND_C, 1), 1, 30)

    # only the damaged count loses its decrement, and the other three reach zero
    graph, root, tasks, joined = secded_graph()
    double(graph, KIND_C, tasks[1], encode(KIND_C, 1), 4, 17)

    # a double error in the root's own count, found by its completion, in each bank
    double(graph, KIND_I, root, encode(KIND_I, 1), 5, 9)
    for other in (41, 42, 43):
        rooted, root, tasks, joined = secded_graph(root=other)
        double(rooted, KIND_I, root, encode(KIND_I, 1), 3, 14)

    # A list whose first four slots span two words, with the error in the
    # second. The whole group is dropped, so the slot in the clean word keeps
    # its count too.
    spanning, root, tasks, joined = secded_graph(blocked=True, first_slot=19)
    double(spanning, KIND_S, 5, encode(KIND_S, graph_word(spanning, 5)), 30, 44)

    # A list of eight from slot 10, so that its second group takes slots 14
    # and 15 from word 3 and slots 16 and 17 from word 4, which is in the next
    # row of memory 0. The error in word 4 drops only the second group, slots
    # of the clean word 3 included.
    grouped, root = group_graph(10)
    double(grouped, KIND_S, 4, encode(KIND_S, graph_word(grouped, 4)), 9, 58)

    # A double error in a descriptor, found by a completion from a core that
    # holds an instance, in each bank, and once by a completion that is not
    # the task's last. The completion still takes its instance count down, and
    # the successors keep their counts.
    for bank, instances in ((0, 1), (1, 1), (2, 1), (3, 1), (2, 2)):
        script.next_phase()
        pair = Graph()
        holder, named = 60 + bank, 64 + bank
        successors = [68 + bank, 72 + bank]
        pair.add(holder, priority=1, instances=3, kernel=0x0060)
        pair.add(named, priority=2, kernel=0x0064, instances=instances)
        for task in successors:
            pair.add(task, priority=3, kernel=task)
        pair.link(named, 100 + 8 * bank, successors)
        begin(pair, (KIND_D, named, flip(encode(KIND_D, pair.tasks[named].payload()), 50, 51)))
        script.inject(holder)
        script.wait_dispatched(holder, 3)
        script.bogus(named, 1)
        script.halted_check()
        script.check_reg(REG_DBE_RECORD)
        script.flush()
        script.check_reg(REG_UNDERFLOW)
        script.check_reg(REG_DISCARDED)
        script.check_reg(REG_LOAD)
        script.check_words(graph_words(pair, (KIND_C, KIND_I)) + [(KIND_D, named)])
        script.clear_errors()
        script.halted_check()

    # a parked task whose count word was planted with errors, rewritten by its pop
    script.next_phase()
    parked = Graph()
    parked.add(0, priority=0, instances=48, kernel=0x3FFF)
    fill = simple_tasks(parked, 1, 64, priority=0)
    victim = 70
    parked.add(victim, priority=200, kernel=0x0777)
    script.load(parked)
    script.plant(KIND_I, victim, flip(encode(KIND_I, 1), 2, 11))
    script.plant(KIND_D, victim, flip(encode(KIND_D, parked.tasks[victim].payload()), 40))
    script.clear_errors()
    script.start()
    script.hold(True)
    script.inject(0)
    script.wait_dispatched(0, 48)
    for task in fill:
        script.inject(task)
    script.inject(victim)
    script.hold(False)
    script.wait_quiet()
    script.check_reg(REG_SBE_COUNT)
    script.check_reg(REG_DBE_RECORD)
    script.check_reg(REG_STATUS, errors)
    script.check_counts(parked.tasks)
    script.check_words([(KIND_I, victim), (KIND_I, 1)])

    # SBE_COUNT saturates at 0xFFFF, holds there, sets no status bit, and
    # counts again from 0 after CLEAR_ERRORS. Every completion reads a
    # descriptor with a single-bit error and every list group a successor word
    # with one, so the count rises by about two a cycle. The damaged words are
    # alike, so that loading them needs only the command frame.
    script.next_phase()
    instances, slots = 340, 1024
    tasks = list(range(256, 371))
    saturation = saturation_graph(tasks, instances, slots)
    damaged = {KIND_D: 21, KIND_S: 33, KIND_I: 6}
    for kind, index, payload in saturation.words():
        word = encode(kind, payload)
        if kind == KIND_S or (kind in damaged and index in tasks):
            script.plant(kind, index, flip(word, damaged[kind]))
        else:
            script.emit(OP_WRITE, memory_address(kind, index), payload)
            script.model.store(kind, index, word)
    script.clear_errors()
    script.check_reg(REG_SBE_COUNT)
    script.start()
    script.latency(16)
    script.hold(False)

    # at most 16 tasks wait in the queue, so that none is parked at any depth
    def run(chosen):
        for position, task in enumerate(chosen):
            if position >= 16:
                script.wait_dispatched(chosen[position - 16], instances)
            script.inject(task)
        script.wait_quiet()
        script.check_reg(REG_SBE_COUNT)
        script.check_reg(REG_STATUS, errors | STATUS_UNDERFLOW | STATUS_START_REFUSED)

    run(tasks[:109])
    assert 0xFE00 <= script.model.sbe_count < 0xFFFF
    run(tasks[109:110])
    assert script.model.sbe_count == 0xFFFF
    run(tasks[110:114])
    script.clear_errors()
    script.check_reg(REG_SBE_COUNT)
    run(tasks[114:])
    assert 0 < script.model.sbe_count < 0xFE00
    script.check_counts(saturation.tasks)
    script.check_words([(KIND_D, tasks[0]), (KIND_D, tasks[-1]), (KIND_S, 0), (KIND_S, slots // 4 - 1)]
                       + [(KIND_C, sink) for sink in range(4)] + [(KIND_I, tasks[0]), (KIND_I, tasks[-1])])
    script.end()
    return script


def graph_word(graph, word):
    return successor_payload([graph.slots.get(4 * word + lane, 0) for lane in range(4)])


def random_graph(seed, tasks, roots, first_task=0, max_successors=12):
    rng = random.Random(seed)
    graph = Graph()
    ids = rng.sample(range(first_task, 2048), tasks)
    for task in ids:
        graph.add(task, priority=rng.randrange(256), instances=rng.choice((1, 1, 1, 1, 2, 3, 5)),
                  kernel=rng.randrange(1 << 14))
    successors = {task: [] for task in ids}
    for position in range(roots, tasks):
        task = ids[position]
        for predecessor in rng.sample(ids[:position], min(position, rng.randrange(1, 4))):
            if len(successors[predecessor]) < max_successors:
                successors[predecessor].append(task)
                if rng.random() < 0.05:
                    successors[predecessor].append(task)
        if not any(task in values for values in successors.values()):
            successors[ids[rng.randrange(position)]].append(task)
    slots = Slots(rng.randrange(4))
    for task in ids:
        if successors[task]:
            rng.shuffle(successors[task])
            graph.link(task, slots.take(len(successors[task])), successors[task])
            slots.next += rng.choice((0, 0, 1, 2, 5))
    injected = [task for task in ids if graph.dependency(task) == 0]
    return graph, injected


def case_random():
    script = Script()
    graph, roots = random_graph(3, 240, 10)
    script.load(graph)
    script.start()
    script.latency(60, spread=True)
    script.emit(OP_DSP_RANDOM, 0, 25)
    script.hold(False)
    for root in roots:
        script.inject(root)
    script.wait_quiet()
    script.emit(OP_DSP_RANDOM, 0, 0)
    script.check_counts(graph.tasks)
    script.check_words(graph_words(graph))
    script.end()
    return script


def case_restart():
    script = Script()
    first, first_roots = random_graph(5, 40, 4, max_successors=6)
    second, second_roots = random_graph(6, 40, 4, max_successors=6)

    # a halt with instances out on the cores
    script.next_phase()
    script.load(first)
    script.start()
    script.hold(True)
    for root in first_roots:
        script.inject(root)
    for root in first_roots:
        script.wait_dispatched(root, 1)
    script.stop()
    script.halted_check()
    script.check_reg(REG_LOAD)
    script.start(accepted=False)
    script.halted_check()
    script.check_reg(REG_LOAD)
    script.release(4)
    script.wait_quiet()
    script.check_reg(REG_LOAD)
    script.check_reg(REG_DISCARDED)
    script.check_words(graph_words(first))
    script.bogus(first_roots[0], 9)
    script.check_reg(REG_UNDERFLOW)
    script.check_reg(REG_DISCARDED)
    script.halted_check()

    # a new graph after the restart, its dependency counts written again after the instance counts
    script.next_phase()
    script.load(second)
    for kind, index, payload in second.words():
        if kind == KIND_C:
            script.emit(OP_WRITE, memory_address(kind, index), payload)
    script.clear_errors()
    script.start()
    script.hold(False)
    script.latency(20, spread=True)
    for root in second_roots:
        script.inject(root)
    script.wait_cycles(30)
    script.start(accepted=False)
    script.bogus(second_roots[0], 15)
    script.wait_quiet()
    script.start(accepted=False)
    script.check_reg(REG_STATUS, STATUS_RUNNING | STATUS_START_REFUSED)
    script.check_reg(REG_UNDERFLOW)
    script.check_reg(REG_DISCARDED)
    script.check_counts(second.tasks)
    script.check_words(graph_words(second))
    script.end()
    return script


def case_traffic(seed, tasks, roots, latency, steps=1):
    """A graph and its run, for the reset and BIST runs, which drive their own steps.

    The roots' instances are held until all are out, so that the cores are full when traffic starts.
    """
    script = Script()
    graph, injected = random_graph(seed, tasks, roots, max_successors=6)
    assert sum(graph.tasks[root].instances for root in injected) >= 40
    script.load(graph)
    script.start()
    script.hold(True)
    script.latency(latency, spread=True)
    for root in injected:
        script.inject(root)
    script.wait_cycles(40)
    script.hold(False)
    script.emit(OP_STEP, 0, 1)
    script.wait_quiet()
    script.check_counts(graph.tasks)
    script.check_words(graph_words(graph))
    for step in range(2, steps + 1):
        script.emit(OP_STEP, 0, step)
    script.end()
    return script


def case_reset_ring():
    """The traffic run with ring_rst_n, then injections into bank 1 while a list makes bank 1's counts
    reach zero, each met by a time-out or by ring_rst_n and followed by a write of MEM_ADDR or a read
    of ID. Every core is at three with a task of bank 3 and the queue is full. In the first two
    trials the list's tasks displace entries of bank 3 while that task's completions come back to
    back, which keeps bank 3's I port from the parking path, so bank 1's ready path backs up and the
    injection waits."""
    script = case_traffic(22, 48, 24, 200, steps=2)
    script.records.pop()
    used = set()
    for phase, op, key, value in script.records:
        if op == OP_WRITE and key >> 11 == KIND_D:
            used.add(key & 0x7FF)
    free = [task for task in range(1024, 2048) if task not in used]

    def take(bank):
        task = next(task for task in free if task % 4 == bank)
        free.remove(task)
        return task

    graph = Graph()
    busy = take(3)
    graph.add(busy, priority=1, instances=300, kernel=0x0300)
    trials = []
    slot = 6000
    for cut, read, stalled in ((True, False, True), (False, True, True), (False, False, False), (True, True, False)):
        first = take(0)
        graph.add(first, priority=0, kernel=first)
        task = take(1)
        graph.add(task, priority=5, kernel=task)
        stream = [take(1) for _ in range(12 if stalled else 32 if cut else 16)]
        for successor in stream:
            graph.add(successor, priority=100 if stalled else 250, kernel=0x0250)
        graph.link(first, slot, stream)
        slot += len(stream)
        trials.append((first, task, busy if stalled else None, cut, read))
    fills = [take(3) for _ in range(64)]
    for task in fills:
        graph.add(task, priority=200, kernel=0x0200)
    script.next_phase()
    script.load(graph)
    script.start()
    script.hold(True)
    for trial in trials:
        script.inject(trial[0])
    for trial in trials:
        script.wait_dispatched(trial[0], 1)
    script.inject(busy)
    script.wait_dispatched(busy, 48 - len(trials))
    for task in fills:
        script.inject(task)
    for trial in trials:
        script.ring_trial(*trial)
    script.hold(False)
    script.wait_quiet()
    script.check_counts(graph.tasks)
    script.end()
    return script


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    folder = Path(parser.parse_args().out)
    folder.mkdir(parents=True, exist_ok=True)

    cases = {
        "workload": case_workload(),
        "latency": case_latency(),
        "lists": case_lists(),
        "park_order": case_park_order(),
        "entries": case_entries(),
        "secded": case_secded(),
        "random": case_random(),
        "restart": case_restart(),
        "reset_clk": case_traffic(21, 48, 24, 300),
        "reset_ring": case_reset_ring(),
        "mbist": case_traffic(23, 32, 24, 120),
    }

    # the entries run fills the queue to 32 at most, so its orders hold at every depth
    for depth in (48, 64):
        deeper = [order for _, order, _ in case_entries(depth).orders]
        assert deeper == [order for _, order, _ in cases["entries"].orders], f"depth {depth} changes the entries run"

    # the full-queue run is deterministic once the queue depth is known, so each depth gets its order
    reference = case_full_queue(48)
    full_queue_orders = []
    for depth in DEPTHS:
        script = case_full_queue(depth)
        assert script.records == reference.records
        assert sorted(script.expect) == sorted(reference.expect), f"depth {depth} changes counts or words"
        for phase, order, popped in script.orders:
            full_queue_orders += order_records(phase, order, depth, exact_groups(order, popped))
    reference.expect += full_queue_orders
    cases["full_queue"] = reference

    for name, script in cases.items():
        write_hex(folder / f"{name}_script.hex", script.records)
        write_hex(folder / f"{name}_expect.hex", script.expect)


if __name__ == "__main__":
    main()
