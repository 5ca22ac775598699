#!/usr/bin/env python3
"""Read the hand-off views back at one corner, as the chip will read them.

usage: views_readback.py --lef F --liberty F --netlist F --spef F --sdc F
       --libraries "F ..." --corner NAME --taps N --tap-width UM --tolerance NS --work DIR
Exits 0 when every item passes, 1 when one fails and 2 when a step cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GROUPS = ["cmp_", "dsp_", "ring_in_", "ring_out_", "scan_"]

# commands of the block's constraints that the comparison leaves out: port
# delays are set to zero on each port's own clock, and drivers, loads,
# derating and uncertainty, which the timing model does not carry, are left
# out of both sides
DROPPED = {"current_design", "set_driving_cell", "set_load", "set_input_delay", "set_output_delay",
           "set_timing_derate", "set_clock_uncertainty", "set_input_transition"}

# a timing model cannot carry a delay bound that ignores clock latency: its
# arcs count from the clock pin, so the abstract reads such a path with the
# insertion delay added (2.6 ns at rst_n at the slow corner in views-01);
# both sides time those paths as plain checks, and the chip takes the bounds
# from the block's own constraints
LATENCY_FREE = "-ignore_clock_latency"


class CannotRun(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def lef_macro(text):
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    if not macro:
        raise CannotRun("the LEF has no MACRO")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
    return macro.group(1), pins


def liberty_cell(text):
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if not cell:
        raise CannotRun("the Liberty view has no cell")
    pins = dict(re.findall(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)', text))
    return cell.group(1), pins


def top_netlist(block, top, ports):
    buses = {}
    for name, direction in ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    names = sorted(buses)
    lines = [f"module {top} ({', '.join(names)});"]
    for name in names:
        direction, indices = buses[name]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {block} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sdc_commands(text):
    commands, current = [], ""
    for line in text.splitlines():
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append(current + line)
        current = ""
    if current:
        raise CannotRun("the SDC ends inside a command")
    return commands


def port_constraints(commands):
    """clock ports, each port's clocks and the commands kept for both sides"""
    clock_ports, port_clocks, kept = set(), {}, []
    for command in commands:
        word = command.split()[0]
        if word == "create_clock":
            clock_ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", command))
        if word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", command)
            target = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", command)
            if not clock or not target:
                raise CannotRun(f"unparsed port delay: {command[:120]}")
            for port in target.group(1).split():
                port_clocks.setdefault(port, set()).add((word, clock.group(1)))
        if word not in DROPPED and LATENCY_FREE not in command:
            kept.append(command)
    return clock_ports, port_clocks, kept


def zero_delays(port_clocks):
    lines = []
    for port in sorted(port_clocks):
        for index, (word, clock) in enumerate(sorted(port_clocks[port])):
            add = " -add_delay" if index else ""
            lines.append(f"{word} 0.0 -clock [get_clocks {{{clock}}}]{add} [get_ports {{{port}}}]")
    return lines


def run(command, env, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    text = read(log)
    done = re.search(r"^views \w+: done$", text, re.M)
    if result.returncode != 0 or not done:
        raise CannotRun(f"{command[0]} stopped (exit {result.returncode}), see {log}")
    return text


def slacks(path):
    found = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"unparsed line in {path}: {line}")
        found[fields[0]] = (fields[1], [None if value == "-" else float(value) for value in fields[2:]])
    return found


def pick(function, values):
    values = [value for value in values if value is not None]
    return function(values) if values else None


def group(port):
    return next((prefix for prefix in GROUPS if port.startswith(prefix)), "other")


def check_lef(session, liberty_pins, taps, tap_width, failures):
    size = re.search(r"^lef size (\S+) (\S+)$", session, re.M)
    if not size:
        raise CannotRun("the abstract session gave no macro size")
    width, height = float(size.group(1)), float(size.group(2))
    near = lambda a, b: abs(a - b) < 0.0015

    shapes = {}
    for name, kind, io, layer, *box in re.findall(r"^lef pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                  session, re.M):
        shapes.setdefault(name, [kind, io.lower(), []])[2].append((layer, *map(float, box)))
    signals = {name: value for name, value in shapes.items() if value[0] == "SIGNAL"}
    expected = {name: direction for name, direction in liberty_pins.items() if name not in SUPPLIES}
    for name in sorted(set(expected) - set(signals)):
        failures.append(f"lef pin {name}: in the Liberty view, not in the LEF")
    for name in sorted(set(signals) - set(expected)):
        failures.append(f"lef pin {name}: in the LEF, not in the Liberty view")
    for name in sorted(set(signals) & set(expected)):
        kind, io, boxes = signals[name]
        if io != expected[name]:
            failures.append(f"lef pin {name}: {io} in the LEF, {expected[name]} in the Liberty view")
        at_edge = [box for box in boxes if box[0] in SIGNAL_LAYERS and
                   (near(box[1], 0) or near(box[2], 0) or near(box[3], width) or near(box[4], height))]
        if not at_edge:
            failures.append(f"lef pin {name}: no shape on Metal2 to Metal5 at the block's edge")

    obstructed = {layer for layer, *box in
                  (line.split()[2:] for line in re.findall(r"^lef obstruction .*$", session, re.M))
                  if [float(value) for value in box] == [0.0, 0.0, width, height]}
    for layer in OBSTRUCTED_LAYERS:
        if layer not in obstructed:
            failures.append(f"lef obstruction {layer}: does not cover the block")

    for name, kind in SUPPLIES.items():
        if name not in shapes or shapes[name][0] != kind:
            failures.append(f"lef supply {name}: no {kind} pin")
            continue
        boxes = [box for box in shapes[name][2] if box[0] == "TopMetal1"]
        south = sorted((box[1] + box[3]) / 2 for box in boxes if near(box[2], 0))
        north = sorted((box[1] + box[3]) / 2 for box in boxes if near(box[4], height))
        widths = sorted({round(box[3] - box[1], 3) for box in boxes})
        print(f"lef supply {name}: {len(south)} south and {len(north)} north TopMetal1 taps, "
              f"{' '.join(f'{value:g}' for value in widths)} um wide, at x {' '.join(f'{x:.2f}' for x in south)} um")
        if len(south) != taps or len(north) != taps or len(boxes) != 2 * taps:
            failures.append(f"lef supply {name}: {len(south)} south and {len(north)} north taps, {taps} each expected")
        if widths != [round(tap_width, 3)]:
            failures.append(f"lef supply {name}: taps {widths} um wide, {tap_width} expected")
        if south != north:
            failures.append(f"lef supply {name}: north and south taps do not line up")
    return len(signals)


def check_route(session, pins, failures):
    route = re.search(r"^route nets (\d+) unrouted (\d+) markers (\d+)$", session, re.M)
    if not route:
        raise CannotRun("the abstract session gave no routing result")
    nets, unrouted, markers = map(int, route.groups())
    print(f"route: {nets} nets from the top's edge to the block's pins, {unrouted} unrouted, {markers} markers")
    if nets != pins or unrouted or markers:
        failures.append(f"route: {nets} nets of {pins} pins, {unrouted} unrouted, {markers} markers")


def compare(abstract, flat, periods, tolerance, corner, failures):
    if set(abstract) != set(flat):
        failures.append(f"ports: {sorted(set(abstract) ^ set(flat))} timed on one side only")
    table = {}
    for port in sorted(set(abstract) & set(flat)):
        direction, model = abstract[port]
        reference = flat[port][1]
        row = table.setdefault(group(port), {"ports": 0, "timed": 0, "setup": 0.0, "hold": 0.0,
                                             "abstract": [], "flat": []})
        row["ports"] += 1
        for index, check in enumerate(("setup", "hold")):
            a, f = model[index], reference[index]
            if a is None and f is None:
                continue
            if a is None or f is None:
                failures.append(f"{port} {check}: {'unconstrained' if a is None else a} in the abstract, "
                                f"{'unconstrained' if f is None else f} flat")
                continue
            difference = a - f
            if abs(difference) > abs(row[check]):
                row[check] = difference
            if abs(difference) > tolerance:
                failures.append(f"{port} {check}: slack {a:.3f} ns in the abstract, {f:.3f} flat, "
                                f"{difference:+.3f} against {tolerance}")
        if any(value is not None for value in model + reference):
            row["timed"] += 1
        row["abstract"].append((direction, periods.get(port, 0.0), *model))
        row["flat"].append((direction, periods.get(port, 0.0), *reference))

    print(f"views readback {corner}: abstract against flat, slack differences in ns")
    print(f"  {'group':10} {'ports':>5} {'timed':>5} {'setup':>8} {'hold':>8}   "
          f"{'in setup':>8} {'in hold':>8} {'out max':>8} {'out min':>8}")
    for name in GROUPS + ["other"]:
        if name not in table:
            continue
        row = table[name]
        entries = row["abstract"]
        figures = [
            pick(min, [slack for direction, period, slack, hold in entries if direction == "input"]),
            pick(max, [-hold for direction, period, slack, hold in entries if direction == "input" and hold is not None]),
            pick(max, [period - slack for direction, period, slack, hold in entries
                       if direction == "output" and slack is not None]),
            pick(min, [hold for direction, period, slack, hold in entries if direction == "output"]),
        ]
        shown = " ".join(f"{'-' if value is None else f'{value:.3f}':>8}" for value in figures)
        print(f"  {name:10} {row['ports']:5} {row['timed']:5} {row['setup']:+8.3f} {row['hold']:+8.3f}   {shown}")
    print("  in setup: latest input arrival after the clock edge at the pin; in hold: earliest input")
    print("  change after it; out max and min: clock-to-output; all from the abstract, clocks ideal at the pins")


def main():
    parser = argparse.ArgumentParser()
    for name in ("lef", "liberty", "netlist", "spef", "sdc", "corner", "work"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--libraries", required=True, help="cell and macro Liberty of the corner")
    parser.add_argument("--taps", type=int, required=True, help="supply taps of each rail on each edge")
    parser.add_argument("--tap-width", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--tracks", default="flow/hooks/tracks.tcl")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    failures = []
    try:
        block, lef_pins = lef_macro(read(args.lef))
        cell, liberty_pins = liberty_cell(read(args.liberty))
        if cell != block:
            raise CannotRun(f"the LEF holds {block} and the Liberty view {cell}")
        libraries = args.libraries.split()
        for path in [args.netlist, args.spef, args.tracks] + libraries:
            read(path)
        os.makedirs(args.work, exist_ok=True)

        top = f"{block}_top"
        ports = {name: direction for name, (direction, use) in lef_pins.items()
                 if use == "SIGNAL" and direction in ("input", "output")}
        with open(os.path.join(args.work, "top.v"), "w") as handle:
            handle.write(top_netlist(block, top, ports))

        commands = sdc_commands(read(args.sdc))
        clock_ports, port_clocks, kept = port_constraints(commands)
        periods = {}
        for command in commands:
            clock = re.match(r"create_clock -name (\S+) -period (\S+)", command)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
        port_periods = {port: periods[clock] for port, clocks in port_clocks.items() for word, clock in clocks}
        flat_sdc = kept + zero_delays(port_clocks)
        top_sdc = [command for command in flat_sdc if not re.search(r"\[get_(cells|pins|nets)\b", command)]
        for name, lines in (("flat.sdc", flat_sdc), ("top.sdc", top_sdc)):
            with open(os.path.join(args.work, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")

        env = dict(os.environ, BLOCK=block, TOP=top, WORK=args.work, LEF=args.lef, LIBERTY=args.liberty,
                   NETLIST=args.netlist, SPEF=args.spef, LIBRARIES=" ".join(libraries), TRACKS=args.tracks,
                   CLOCK_PORTS=" ".join(sorted(clock_ports)),
                   TECH_LEF=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
                   CELL_LEF=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
        abstract_log = os.path.join(args.work, "abstract.log")
        session = run(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(HERE, "views_abstract.tcl")],
                      env, abstract_log, args.timeout)
        run(["sta", "-no_init", "-exit", "-threads", "1", os.path.join(HERE, "views_flat.tcl")],
            env, os.path.join(args.work, "flat.log"), args.timeout)

        pins = check_lef(session, liberty_pins, args.taps, args.tap_width, failures)
        check_route(session, pins, failures)
        compare(slacks(os.path.join(args.work, "abstract.tsv")), slacks(os.path.join(args.work, "flat.tsv")),
                port_periods, args.tolerance, args.corner, failures)
    except CannotRun as reason:
        print(f"views readback {args.corner}: cannot run: {reason}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = f"failed, {len(failures)} item{'' if len(failures) == 1 else 's'}" if failures else "passed"
    print(f"views readback {args.corner}: {verdict} (tolerance {args.tolerance} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
