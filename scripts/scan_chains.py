#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHAINS = 8
CELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_STORAGE = re.compile(r"sg13g2_(df|dlh|dll)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)")
RING_MUX = re.compile(r"ring_clock_mux")
FIRST_SYNC_STAGE = re.compile(r"sync_stage1|release_stage\[0\]|sync_stage\[0\]")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][\w$]*)|(?P<symbol>\S)",
    re.S,
)


class CheckError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            body = match.group("escaped")
            value = body if SIMPLE_NAME.match(body) else "\\" + body
            tokens.append(("name", value, match.start()))
        else:
            tokens.append((kind, match.group(kind), match.start()))
    return tokens


def display(name):
    return name[1:] if name.startswith("\\") else name


def read_models(paths, wanted=None):
    models = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
            if wanted is not None and name not in wanted:
                continue
            pins = {}
            for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)\s*;", body
            ):
                for pin in re.split(r"[\s,]+", names.strip()):
                    pins[pin] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            models[name] = pins
    return models


def model_paths(masters):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    paths = [os.path.join(pdk, CELL_MODELS)]
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13_"):
            paths.append(os.path.join(pdk, SRAM_MODELS, master + ".v"))
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no model file %s" % path)
    return paths


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.text = open(path).read()
        self.parse(tokenize(self.text))
        del self.text, self.tokens

    def parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self.take() != "module":
                self.fail("expected module")
            modules += 1
            if modules > 1:
                self.fail("more than one module")
            self.name = self.take()
            self.skip_to(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take()
        if modules == 0:
            raise CheckError("%s holds no module" % self.path)

    def fail(self, what):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError("%s:%d: unparsed netlist, %s" % (self.path, line, what))

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            self.fail("expected '%s', found '%s'" % (expected, value))
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def statement(self):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width = None
            if self.peek() == "[":
                self.take()
                msb = int(self.take())
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                width = (msb, lsb)
            while True:
                name = self.take()
                if width:
                    self.buses[name] = width
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = keyword
                if keyword in ("supply0", "supply1"):
                    self.assigns.append(([name], ["1'b0" if keyword == "supply0" else "1'b1"]))
                if self.take() == ";":
                    break
        elif keyword == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            self.assigns.append((left, right))
        elif self.tokens[self.position - 1][0] == "name":
            instance = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            if instance in self.instances:
                self.fail("instance %s twice" % display(instance))
            self.instances[instance] = (keyword, pins)
        else:
            self.fail("unknown statement '%s'" % keyword)

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            self.fail("unexpected '%s'" % value)
        if self.peek() != "[":
            if value in self.buses:
                msb, lsb = self.buses[value]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]
            return [value]
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (value, bit) for bit in range(msb, lsb + step, step)]


def constant_bits(value):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", value)
    if not match:
        return ["1'b0" if bit == "0" else "1'b1" for bit in bin(int(value))[2:]]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.parent = {}
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                self.union(a, b)

        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.output_ports = {}
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.output_ports.setdefault(net, []).append(bit)
        for net in ("1'b0", "1'b1"):
            self.drive(self.find(net), ("constant", net))

        unknown = sorted({master for master, _ in netlist.instances.values() if master not in models})
        if unknown:
            raise CheckError("no cell model for %s" % ", ".join(unknown))
        for instance, (master, pins) in netlist.instances.items():
            model = models[master]
            for pin, bits in pins.items():
                if pin not in model:
                    raise CheckError("%s has no pin %s (instance %s)" % (master, pin, display(instance)))
                direction, msb, lsb = model[pin]
                if msb is None:
                    names = [pin]
                else:
                    step = -1 if msb >= lsb else 1
                    names = ["%s[%d]" % (pin, bit) for bit in range(msb, lsb + step, step)]
                if bits and len(bits) != len(names):
                    raise CheckError("%s pin %s takes %d bits, given %d" % (display(instance), pin, len(names), len(bits)))
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(instance, name)] = net
                    if direction == "output":
                        self.drive(net, (instance, name))
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def port_bits(self, name):
        if name not in self.netlist.buses:
            return [name]
        msb, lsb = self.netlist.buses[name]
        return ["%s[%d]" % (name, bit) for bit in range(min(msb, lsb), max(msb, lsb) + 1)]

    def drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise CheckError("net %s has two drivers" % display(net))
        self.driver[net] = source

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def output_pin(self, instance):
        pins = [pin for pin, (direction, _, _) in self.models[self.master(instance)].items() if direction == "output"]
        return pins[0] if len(pins) == 1 else None

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.netlist.instances.items() if SCAN_FLOP.match(master))

    # scan inputs and ports reached from a net through buffers and inverters
    def forward(self, starts):
        stack = list(starts)
        seen = set()
        ends = []
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    ends.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    ends.append(("flop", instance, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pin_net.get((instance, self.output_pin(instance)))
                    if output is not None:
                        stack.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return ends

    # the port or cell that a net comes from, through buffers and inverters
    def backward(self, net, through_gates=False):
        parity = 0
        path = []
        while True:
            source = self.driver.get(net)
            if source is None:
                return None, parity, path
            instance, pin = source
            if instance in ("port", "constant"):
                return source, parity, path
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                parity ^= 1 if INVERTER.match(master) else 0
                net = self.pin_net.get((instance, "A"))
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net.get((instance, "CLK"))
            else:
                return source, parity, path
            path.append(instance)
            if net is None:
                return None, parity, path


def write_from_database(database, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(database), netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError("openroad could not write a netlist from %s\n%s" % (database, result.stdout[-2000:] + result.stderr[-2000:]))
    return netlist


def load(path, work):
    if not os.path.isfile(path):
        raise CheckError("no such file %s" % path)
    if path.endswith(".odb"):
        path = write_from_database(path, work)
    netlist = Netlist(path)
    masters = {master for master, _ in netlist.instances.values()}
    return Design(netlist, read_models(model_paths(masters), masters))


def trace(design):
    problems = []
    chains = []
    placed = {}
    for chain in range(CHAINS):
        start = design.find("scan_in[%d]" % chain)
        if design.driver.get(start) != ("port", "scan_in[%d]" % chain):
            raise CheckError("no input port scan_in[%d]" % chain)
        members = []
        parity = 0
        end = None
        starts = [(start, 0)]
        while True:
            ends = design.forward(starts)
            after = display(members[-1]) if members else "scan_in[%d]" % chain
            if not ends:
                problems.append("chain %d: the link after %s reaches no scan flop or scan output" % (chain, after))
                break
            if len(ends) > 1:
                names = ", ".join(display(name) for _, name, _ in ends[:4])
                problems.append("chain %d: the link after %s forks to %s" % (chain, after, names))
                break
            kind, name, parity = ends[0]
            if kind == "port":
                end = name
                if name != "scan_out[%d]" % chain:
                    problems.append("chain %d: ends at %s, not scan_out[%d]" % (chain, name, chain))
                break
            if name in placed:
                problems.append("chain %d: %s is reached twice" % (chain, display(name)))
                break
            placed[name] = (chain, len(members))
            members.append(name)
            starts = []
            for pin, inversion in (("Q", 0), ("Q_N", 1)):
                net = design.pin_net.get((name, pin))
                if net is not None:
                    starts.append((net, parity ^ inversion))
        chains.append({"members": members, "inverted": parity, "end": end})
    return chains, placed, problems


def clock_domain(design, flop, cache):
    net = design.pin_net.get((flop, "CLK"))
    if net is None:
        return None, "no clock"
    if net in cache:
        return cache[net]
    source, parity, path = design.backward(net, through_gates=True)
    if source is None:
        result = (None, "an undriven net")
    elif parity:
        result = (None, "an inverted clock")
    elif source == ("port", "clk"):
        result = ("clk", None)
    elif source[0] not in ("port", "constant") and RING_MUX.search(source[0]):
        result = ("ring", None)
    else:
        result = (None, display(source[1] if source[0] in ("port", "constant") else source[0]))
    cache[net] = result
    return result


def check(design):
    chains, placed, problems = trace(design)
    flops = design.scan_flops()

    plain = sorted(display(name) for name, (master, _) in design.netlist.instances.items() if PLAIN_STORAGE.match(master))
    if plain:
        problems.append("%d registers are not scan flops, such as %s" % (len(plain), ", ".join(plain[:3])))

    missing = [display(flop) for flop in flops if flop not in placed]
    if missing:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missing), ", ".join(missing[:3])))

    # scan enable
    wrong_enable = []
    for flop in flops:
        net = design.pin_net.get((flop, "SCE"))
        source = design.backward(net)[:2] if net is not None else (None, 0)
        if source != (("port", "scan_en"), 0):
            wrong_enable.append(display(flop))
    if wrong_enable:
        problems.append("%d scan flops do not take scan_en on SCE, such as %s" % (len(wrong_enable), ", ".join(wrong_enable[:3])))

    # clock domains and the ring segment
    cache = {}
    ring = []
    for flop in flops:
        domain, reason = clock_domain(design, flop, cache)
        if domain is None:
            problems.append("%s: clock comes from %s" % (display(flop), reason))
        elif domain == "ring":
            ring.append(flop)
    for chain in chains:
        chain["ring"] = sum(1 for flop in chain["members"] if flop in ring)
    segment = None
    if not ring:
        problems.append("no scan flop is clocked from the ring clock mux")
    elif all(flop in placed for flop in ring):
        holding = sorted({placed[flop][0] for flop in ring})
        positions = sorted(placed[flop][1] for flop in ring)
        if len(holding) > 1:
            problems.append("the ring-domain flops are split over chains %s" % ", ".join(map(str, holding)))
        elif positions[-1] - positions[0] + 1 != len(positions):
            problems.append("the ring-domain flops are not contiguous in chain %d (positions %d to %d hold %d of them)"
                            % (holding[0], positions[0], positions[-1], len(positions)))
        else:
            segment = (holding[0], positions[0], positions[-1])

    # balance and chain ends
    lengths = [len(chain["members"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append("chain lengths differ by %d flops" % (max(lengths) - min(lengths)))
    for index, chain in enumerate(chains):
        if chain["members"] and FIRST_SYNC_STAGE.search(display(chain["members"][-1])):
            problems.append("chain %d ends on a first synchronizer stage, %s" % (index, display(chain["members"][-1])))
        if not chain["members"]:
            problems.append("chain %d holds no flop" % index)
    return chains, flops, segment, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level Verilog, or an OpenROAD database (.odb)")
    parser.add_argument("--work", default="build/scan", help="folder for the netlist written from a database")
    args = parser.parse_args()

    try:
        design = load(args.netlist, args.work)
        chains, flops, segment, problems = check(design)
    except (CheckError, OSError) as error:
        print("ERROR: %s" % error)
        print("scan chains: could not run")
        return 2

    print("%-6s %7s %5s %9s  %s" % ("chain", "flops", "ring", "inverted", "last flop"))
    for index, chain in enumerate(chains):
        last = display(chain["members"][-1]) if chain["members"] else "-"
        print("%-6d %7d %5d %9s  %s" % (index, len(chain["members"]), chain["ring"], "yes" if chain["inverted"] else "no", last))
    lengths = [len(chain["members"]) for chain in chains]
    print("%d scan flops, chains of %d to %d" % (len(flops), min(lengths), max(lengths)))
    if segment:
        print("ring segment: chain %d, positions %d to %d" % segment)
    for problem in problems:
        print("FAIL: %s" % problem)
    if problems:
        print("scan chains: failed, %d problems in %s" % (len(problems), args.netlist))
        return 1
    print("scan chains: passed for %s" % args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
