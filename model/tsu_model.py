KIND_D = 0
KIND_S = 1
KIND_C = 2
KIND_I = 3

WORD_BITS = {KIND_D: 64, KIND_S: 64, KIND_C: 32, KIND_I: 16}
PAYLOAD_BITS = {KIND_D: 57, KIND_S: 57, KIND_C: 26, KIND_I: 11}

TASKS = 2048
SLOTS = 8192
CORES = 16
BANKS = 4
MAX_LOAD = 3

REG_ID = 0x00
REG_CONTROL = 0x04
REG_STATUS = 0x08
REG_BIST_CONTROL = 0x0C
REG_BIST_FAIL = 0x10
REG_DBE_RECORD = 0x14
REG_SBE_COUNT = 0x18
REG_UNDERFLOW = 0x1C
REG_LOAD = 0x20
REG_DISCARDED = 0x24
REG_MEM_ADDR = 0x30
REG_MEM_WDATA_LO = 0x34
REG_MEM_WDATA_HI = 0x38
REG_MEM_COMMAND = 0x3C
REG_MEM_RDATA_LO = 0x40
REG_MEM_RDATA_HI = 0x44
REG_INJECT = 0x48

ID_VALUE = 0x54530001

CONTROL_START = 1
CONTROL_STOP = 2
CONTROL_BIST_START = 4
CONTROL_CLEAR_ERRORS = 8

STATUS_RUNNING = 1 << 0
STATUS_IDLE = 1 << 1
STATUS_BIST_BUSY = 1 << 2
STATUS_BIST_DONE = 1 << 3
STATUS_BIST_PASS = 1 << 4
STATUS_DBE_HALT = 1 << 5
STATUS_UNDERFLOW = 1 << 6
STATUS_START_REFUSED = 1 << 7

COMMAND_WRITE = 1
COMMAND_RAW = 2
COMMAND_INCREMENT = 4

READ_ONLY = {REG_ID, REG_STATUS, REG_BIST_FAIL, REG_DBE_RECORD, REG_SBE_COUNT, REG_UNDERFLOW,
             REG_LOAD, REG_DISCARDED, REG_MEM_RDATA_LO, REG_MEM_RDATA_HI}
WRITE_ONLY = {REG_CONTROL, REG_MEM_COMMAND, REG_INJECT}
READ_WRITE = {REG_BIST_CONTROL, REG_MEM_ADDR, REG_MEM_WDATA_LO, REG_MEM_WDATA_HI}


# extended hamming code

def _check_bits(kind):
    return {64: 6, 32: 5, 16: 4}[WORD_BITS[kind]]


def encode(kind, payload):
    width = WORD_BITS[kind]
    payload &= (1 << PAYLOAD_BITS[kind]) - 1
    bits = [0] * width
    data_bit = 0
    for position in range(1, width):
        if position & (position - 1):
            bits[position] = (payload >> data_bit) & 1
            data_bit += 1
    for check in range(_check_bits(kind)):
        parity = 0
        for position in range(1, width):
            if (position >> check) & 1 and position != 1 << check:
                parity ^= bits[position]
        bits[1 << check] = parity
    bits[0] = sum(bits[1:]) & 1
    return sum(bit << position for position, bit in enumerate(bits))


def decode(kind, word):
    """(payload, single_error, double_error) of a stored word."""
    width = WORD_BITS[kind]
    bits = [(word >> position) & 1 for position in range(width)]
    syndrome = 0
    for check in range(_check_bits(kind)):
        parity = 0
        for position in range(1, width):
            if (position >> check) & 1:
                parity ^= bits[position]
        syndrome |= parity << check
    odd = sum(bits) & 1
    single = bool(odd)
    double = not odd and syndrome != 0
    if single:
        bits[syndrome] ^= 1
    payload = 0
    data_bit = 0
    for position in range(1, width):
        if position & (position - 1):
            payload |= bits[position] << data_bit
            data_bit += 1
    return payload, single, double


def flip(word, *positions):
    for position in positions:
        word ^= 1 << position
    return word


# descriptor fields

def descriptor_payload(first_slot, successors, instances, priority, kernel):
    return ((first_slot & 0x1FFF)
            | (successors & 0x7FF) << 13
            | (instances & 0x7FF) << 24
            | (priority & 0xFF) << 35
            | (kernel & 0x3FFF) << 43)


def descriptor_fields(payload):
    return {
        "first_slot": payload & 0x1FFF,
        "successors": (payload >> 13) & 0x7FF,
        "instances": (payload >> 24) & 0x7FF,
        "priority": (payload >> 35) & 0xFF,
        "kernel": (payload >> 43) & 0x3FFF,
    }


def successor_payload(lanes):
    payload = 0
    for lane, task in enumerate(lanes):
        payload |= (task & 0x7FF) << (11 * lane)
    return payload


def memory_address(kind, index):
    return (kind << 11) | (index & 0x7FF)


class Task:
    def __init__(self, task, priority=0, kernel=0, instances=1):
        self.task = task
        self.priority = priority
        self.kernel = kernel
        self.instances = instances
        self.first_slot = 0
        self.successors = []

    def payload(self):
        return descriptor_payload(self.first_slot, len(self.successors), self.instances, self.priority, self.kernel)


class Graph:
    """Tasks, their successor lists in the shared store, and the counts the host loads."""

    def __init__(self):
        self.tasks = {}
        self.slots = {}
        self.dependencies = {}

    def add(self, task, priority=0, kernel=0, instances=1):
        assert 0 <= task < TASKS and task not in self.tasks
        self.tasks[task] = Task(task, priority, kernel, instances)
        return self.tasks[task]

    def link(self, task, first_slot, successors):
        entry = self.tasks[task]
        assert 0 <= len(successors) <= 2047
        assert first_slot + len(successors) <= SLOTS
        entry.first_slot = first_slot
        entry.successors = list(successors)
        for offset, successor in enumerate(successors):
            slot = first_slot + offset
            assert slot not in self.slots, f"slot {slot} used twice"
            self.slots[slot] = successor

    def dependency(self, task):
        if task in self.dependencies:
            return self.dependencies[task]
        return sum(1 for entry in self.tasks.values() for successor in entry.successors if successor == task)

    def words(self):
        """(kind, index, payload) of every word to load, in loading order."""
        result = []
        for task in sorted(self.tasks):
            result.append((KIND_D, task, self.tasks[task].payload()))
        used = sorted({slot >> 2 for slot in self.slots})
        for word in used:
            lanes = [self.slots.get(4 * word + lane, 0) for lane in range(4)]
            result.append((KIND_S, word, successor_payload(lanes)))
        for task in sorted(self.tasks):
            result.append((KIND_C, task, self.dependency(task)))
        for task in sorted(self.tasks):
            result.append((KIND_I, task, self.tasks[task].instances))
        return result


class Entry:
    def __init__(self, task, priority, instances, kernel, order):
        self.task = task
        self.priority = priority
        self.remaining = max(instances, 1)
        self.next_instance = 0
        self.kernel = kernel
        self.order = order

    def key(self):
        return (self.priority, self.order)


class Scheduler:
    """Registers, memories and scheduling rules, one transaction at a time.

    pop_order "bank" takes the parked lists in turn, newest first in each list.
    pop_order "priority" returns the lowest priority value first, newest first among equals.
    """

    def __init__(self, depth=48, pop_order="priority"):
        self.depth = depth
        self.pop_order = pop_order
        self.memory = {kind: {} for kind in WORD_BITS}
        self.load = [0] * CORES
        self.bist_invert = 0
        self.bist_done = False
        self.bist_pass = False
        self.bist_fail = 0
        self.mem_addr = 0
        self.wdata = 0
        self.rdata = 0
        self.reset()

    # resets

    def reset(self):
        """rst_n alone: registers cleared, memories kept, halted."""
        self.running = False
        self.load = [0] * CORES
        self.bist_invert = 0
        self.bist_done = False
        self.bist_pass = False
        self.bist_fail = 0
        self.mem_addr = 0
        self.wdata = 0
        self.rdata = 0
        self.dbe_halt = False
        self.dbe_record = 0
        self.sbe_count = 0
        self.underflow = 0
        self.start_refused = False
        self.discarded = 0
        self.clear_queue()

    def clear_queue(self):
        self.entries = []
        self.parked = [[] for _ in range(BANKS)]
        self.reserved = 0
        self.pop_bank = 0
        self.order = 0
        self.park_order = 0
        self.popped = {}
        self.port_stalled = False
        self.port_taken = 0

    # memories

    def store(self, kind, index, word):
        self.memory[kind][index] = word & ((1 << WORD_BITS[kind]) - 1)

    def load_graph(self, graph):
        for kind, index, payload in graph.words():
            self.store(kind, index, encode(kind, payload))

    def word(self, kind, index):
        return self.memory[kind].get(index)

    def read(self, kind, index):
        """Payload of a run-time read, or None after a double-bit error."""
        word = self.memory[kind].get(index)
        assert word is not None, f"run-time read of unloaded word kind {kind} index {index}"
        payload, single, double = decode(kind, word)
        if double:
            self.double_error(kind, index)
            return None
        if single:
            self.sbe_count = min(self.sbe_count + 1, 0xFFFF)
        return payload

    def read_together(self, words):
        """Payloads of words that one unit decodes in one cycle, None for each with a double-bit
        error. The unit counts one corrected word between them, and records the first error."""
        payloads = []
        corrected = False
        for kind, index in words:
            word = self.memory[kind].get(index)
            assert word is not None, f"run-time read of unloaded word kind {kind} index {index}"
            payload, single, double = decode(kind, word)
            corrected |= single
            if double:
                self.double_error(kind, index)
            payloads.append(None if double else payload)
        if corrected:
            self.sbe_count = min(self.sbe_count + 1, 0xFFFF)
        return payloads

    def double_error(self, kind, index):
        if not self.dbe_halt:
            self.dbe_record = (1 << 31) | (kind << 12) | (index & 0x7FF)
        self.dbe_halt = True
        self.running = False

    def descriptor(self, task):
        payload = self.read(KIND_D, task)
        return None if payload is None else descriptor_fields(payload)

    # completions and dependencies

    def complete(self, task, core):
        """One completion transfer. Returns the tasks that became ready."""
        if self.load[core] == 0:
            if not self.underflow:
                self.underflow = (1 << 31) | core
            if not self.running:
                self.discarded = min(self.discarded + 1, 0xFFFF)
            return []
        self.load[core] -= 1
        if not self.running:
            self.discarded = min(self.discarded + 1, 0xFFFF)
            return []
        outstanding, payload = self.read_together([(KIND_I, task), (KIND_D, task)])
        if outstanding is None:
            return []
        self.store(KIND_I, task, encode(KIND_I, max(outstanding - 1, 0)))
        if outstanding != 1 or payload is None:
            return []
        fields = descriptor_fields(payload)
        return self.walk(fields["first_slot"], fields["successors"])

    def walk(self, first_slot, count):
        """Decrements, four slots to a group. Tasks of one group that reach zero together are
        inserted banks 0 and 2 first, then banks 1 and 3, lower bank first in each pair."""
        made_ready = []
        end = first_slot + count
        for group in range(first_slot, end, 4):
            slots = range(group, min(group + 4, end))
            numbers = sorted({slot >> 2 for slot in slots})
            words = self.read_together([(KIND_S, word) for word in numbers])
            if None in words:
                return made_ready
            payloads = dict(zip(numbers, words))
            zero = []
            for slot in slots:
                successor = (payloads[slot >> 2] >> (11 * (slot & 3))) & 0x7FF
                remaining = self.read(KIND_C, successor)
                if remaining is None:
                    continue
                if remaining == 0:
                    self.store(KIND_C, successor, encode(KIND_C, 0))
                    continue
                remaining -= 1
                self.store(KIND_C, successor, encode(KIND_C, remaining))
                if remaining == 0:
                    zero.append(successor)
            for successor in sorted(zero, key=lambda task: (task & 1, task & 3)):
                if self.make_ready(successor):
                    made_ready.append(successor)
        return made_ready

    # ready queue

    def make_ready(self, task, popped=False):
        fields = self.descriptor(task)
        if fields is None:
            return False
        if popped:
            self.popped[task] = fields["priority"]
            self.store(KIND_I, task, encode(KIND_I, fields["instances"]))
            self.reserved -= 1
            self.insert(task, fields)
            return True
        if len(self.entries) + self.reserved < self.depth:
            self.insert(task, fields)
            return True
        candidates = [entry for entry in self.entries if entry.next_instance == 0]
        if candidates:
            worst = max(candidates, key=Entry.key)
            if fields["priority"] < worst.priority:
                self.entries.remove(worst)
                self.park(worst.task, worst.priority)
                self.insert(task, fields)
                return True
        self.park(task, fields["priority"])
        return True

    def insert(self, task, fields):
        self.entries.append(Entry(task, fields["priority"], fields["instances"], fields["kernel"], self.order))
        self.order += 1

    def park(self, task, priority):
        self.parked[task & 3].append((task, priority, self.park_order))
        self.park_order += 1

    def inject(self, task):
        if not self.running:
            return False
        self.make_ready(task)
        return True

    def best(self):
        return min(self.entries, key=Entry.key) if self.entries else None

    def choose_core(self):
        lowest = min(self.load)
        if lowest >= MAX_LOAD:
            return None
        return self.load.index(lowest)

    def port_ready(self, ready):
        """dsp_ready held high or low. While it is low, the dispatch register and the skid register
        take one instance each, chosen and counted as they are taken."""
        self.port_stalled = not ready
        self.port_taken = 0

    def dispatch(self):
        """One dispatch (core, task, instance, kernel, priority), or None."""
        if not self.running:
            return None
        if self.port_stalled and self.port_taken >= 2:
            return None
        entry = self.best()
        core = self.choose_core()
        if entry is None or core is None:
            return None
        if self.port_stalled:
            self.port_taken += 1
        self.load[core] += 1
        instance = entry.next_instance
        entry.next_instance += 1
        entry.remaining -= 1
        if entry.remaining == 0:
            self.entries.remove(entry)
            self.free_entry()
        return (core, entry.task, instance, entry.kernel, entry.priority)

    def free_entry(self):
        if not any(self.parked):
            return
        if self.pop_order == "priority":
            bank = min((bank for bank in range(BANKS) if self.parked[bank]),
                       key=lambda bank: min((item[1], -item[2]) for item in self.parked[bank]))
            item = min(self.parked[bank], key=lambda item: (item[1], -item[2]))
            self.parked[bank].remove(item)
        else:
            while not self.parked[self.pop_bank]:
                self.pop_bank = (self.pop_bank + 1) % BANKS
            bank = self.pop_bank
            item = self.parked[bank].pop()
            self.pop_bank = (bank + 1) % BANKS
        self.reserved += 1
        self.make_ready(item[0], popped=True)

    def occupancy(self):
        return len(self.entries) + self.reserved

    # control

    def start(self):
        if self.running or any(self.load) or self.dbe_halt:
            self.start_refused = True
            return False
        self.clear_queue()
        self.running = True
        return True

    def bist(self):
        self.running = False
        for kind in WORD_BITS:
            for index in range(TASKS):
                self.memory[kind][index] = 0
        self.bist_done = True
        self.bist_pass = not self.bist_invert
        self.bist_fail = 0xFFFF if self.bist_invert else 0

    # register map

    def status(self):
        value = 0
        value |= STATUS_RUNNING if self.running else 0
        value |= STATUS_IDLE
        value |= STATUS_BIST_DONE if self.bist_done else 0
        value |= STATUS_BIST_PASS if self.bist_pass else 0
        value |= STATUS_DBE_HALT if self.dbe_halt else 0
        value |= STATUS_UNDERFLOW if self.underflow else 0
        value |= STATUS_START_REFUSED if self.start_refused else 0
        value |= (self.occupancy() & 0x7F) << 8
        return value

    def register_read(self, address):
        """(error, data) of a ring read."""
        values = {
            REG_ID: ID_VALUE,
            REG_CONTROL: 0,
            REG_STATUS: self.status(),
            REG_BIST_CONTROL: self.bist_invert,
            REG_BIST_FAIL: self.bist_fail,
            REG_DBE_RECORD: self.dbe_record,
            REG_SBE_COUNT: self.sbe_count,
            REG_UNDERFLOW: self.underflow,
            REG_LOAD: sum(load << (2 * core) for core, load in enumerate(self.load)),
            REG_DISCARDED: self.discarded,
            REG_MEM_ADDR: self.mem_addr,
            REG_MEM_WDATA_LO: self.wdata & 0xFFFFFFFF,
            REG_MEM_WDATA_HI: self.wdata >> 32,
            REG_MEM_COMMAND: 0,
            REG_MEM_RDATA_LO: self.rdata & 0xFFFFFFFF,
            REG_MEM_RDATA_HI: self.rdata >> 32,
            REG_INJECT: 0,
        }
        if address not in values:
            return True, 0
        return False, values[address]

    def register_write(self, address, data):
        """error flag of a ring write."""
        data &= 0xFFFFFFFF
        if address in READ_ONLY or address not in READ_WRITE | WRITE_ONLY:
            return True
        if address == REG_CONTROL:
            return self.control(data)
        if address == REG_BIST_CONTROL:
            self.bist_invert = data & 1
        elif address == REG_MEM_ADDR:
            self.mem_addr = data & 0x1FFF
        elif address == REG_MEM_WDATA_LO:
            self.wdata = (self.wdata & ~0xFFFFFFFF) | data
        elif address == REG_MEM_WDATA_HI:
            self.wdata = (self.wdata & 0xFFFFFFFF) | data << 32
        elif address == REG_MEM_COMMAND:
            return self.memory_command(data)
        elif address == REG_INJECT:
            return not self.inject(data & 0x7FF)
        return False

    def control(self, data):
        if data & CONTROL_CLEAR_ERRORS:
            self.dbe_halt = False
            self.dbe_record = 0
            self.underflow = 0
            self.start_refused = False
            self.sbe_count = 0
            self.discarded = 0
        if data & CONTROL_STOP:
            self.running = False
        if data & CONTROL_BIST_START:
            self.bist()
        if data & CONTROL_START:
            return not self.start()
        return False

    def memory_command(self, data):
        if self.running:
            return True
        kind = (self.mem_addr >> 11) & 3
        index = self.mem_addr & 0x7FF
        width_mask = (1 << WORD_BITS[kind]) - 1
        if data & COMMAND_WRITE:
            if data & COMMAND_RAW:
                self.store(kind, index, self.wdata & width_mask)
            else:
                self.store(kind, index, encode(kind, self.wdata))
        else:
            self.rdata = self.memory[kind].get(index, 0)
        if data & COMMAND_INCREMENT:
            self.mem_addr = (self.mem_addr & ~0x7FF) | ((index + 1) & 0x7FF)
        return False
