#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
from scan_chains import CHAINS, CheckError  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
UDP_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
STORAGE_MODULE = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
CLOCK_TO_Q = "0.1"


# The kit's models have no delay from clock to Q, so under Icarus a flop whose
# clock passes fewer buffers can update before its neighbour has sampled.
# A copy with a 100 ps clock-to-Q keeps every capture on the old value.
def delayed_cells(work):
    source = os.path.join(os.environ["PDK_ROOT"], scan_chains.CELL_MODELS)
    text = open(source).read()
    pieces = re.split(r"(?=\bmodule\s)", text)
    changed = 0
    for index, piece in enumerate(pieces):
        name = re.match(r"module\s+(\w+)", piece)
        if name and STORAGE_MODULE.match(name.group(1)):
            piece, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(%s) (\1," % CLOCK_TO_Q, piece)
            if count == 0:
                raise CheckError("no Q buffer found in the model of %s" % name.group(1))
            pieces[index] = piece
            changed += 1
    if changed == 0:
        raise CheckError("no flop model found in %s" % source)
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return path


# the macros have no scan flops, so stubs with quiet outputs stand in for them
def macro_stubs(design, work):
    path = os.path.join(work, "macros.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for master in sorted({master for master, _ in design.netlist.instances.values()}):
            if not master.startswith("RM_IHPSG13_"):
                continue
            pins = design.models[master]
            handle.write("module %s (%s);\n" % (master, ", ".join(pins)))
            for pin, (direction, msb, lsb) in pins.items():
                width = "" if msb is None else "[%d:%d] " % (msb, lsb)
                handle.write("  %s %s%s;\n" % (direction, width, pin))
                if direction == "output":
                    handle.write("  assign %s = '0;\n" % pin)
            handle.write("endmodule\n")
    return path


def patterns(cycles, seed):
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(seed * CHAINS + chain)
        stream = [0, 0, 1, 1] * 8
        stream += [generator.randint(0, 1) for _ in range(cycles - len(stream))]
        streams.append(stream[:cycles])
    return streams


def run(command, timeout, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s" % (command[0], timeout))
        except FileNotFoundError:
            raise CheckError("%s is not installed" % command[0])
    if result.returncode != 0:
        tail = open(log).read()[-3000:]
        raise CheckError("%s failed (exit %d), see %s\n%s" % (command[0], result.returncode, log, tail))


def best_delay(sent, received, inverted):
    best = None
    for delay in range(len(received) - 32):
        known = [(sent[index - delay] ^ inverted, received[index]) for index in range(delay, len(received))
                 if received[index] in "01"]
        if len(known) < 32:
            continue
        wrong = sum(1 for expected, seen in known if seen != str(expected))
        if best is None or wrong < best[1]:
            best = (delay, wrong)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level Verilog, or an OpenROAD database (.odb)")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--margin", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not installed" % tool)
        os.makedirs(args.work, exist_ok=True)
        design = scan_chains.load(args.netlist, args.work)
        chains, _, problems = scan_chains.trace(design)
        if problems:
            for problem in problems:
                print("FAIL: %s" % problem)
            print("scan shift: failed, the chains of %s cannot be traced" % args.netlist)
            return 1
        netlist = design.netlist.path

        # stimulus
        lengths = [len(chain["members"]) for chain in chains]
        cycles = max(lengths) + args.margin
        streams = patterns(cycles, args.seed)
        pattern_file = os.path.join(args.work, "patterns.txt")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

        # compile and shift
        cells = delayed_cells(args.work)
        udp = os.path.join(os.environ["PDK_ROOT"], UDP_MODELS)
        stubs = macro_stubs(design, args.work)
        image = os.path.join(args.work, "scan_shift.vvp")
        output_file = os.path.join(args.work, "outputs.txt")
        if os.path.exists(output_file):
            os.remove(output_file)
        compiled = time.time()
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", TESTBENCH, netlist, cells, udp, stubs],
            args.timeout, os.path.join(args.work, "compile.log"))
        run(["vvp", "-n", image, "+patterns=" + pattern_file, "+outputs=" + output_file, "+cycles=%d" % cycles],
            args.timeout, os.path.join(args.work, "simulate.log"))
        simulated = time.time()

        if not os.path.isfile(output_file):
            raise CheckError("the simulation wrote no outputs, see %s" % os.path.join(args.work, "simulate.log"))
        lines = open(output_file).read().split()
        if lines[-2:] != ["done", str(cycles)] or len(lines) != cycles + 2:
            raise CheckError("the simulation stopped early, %d of %d cycles in %s" % (len(lines) - 2, cycles, output_file))
        samples = lines[:-2]
        if any(not re.fullmatch(r"[01xzXZ]{8}", sample) for sample in samples):
            raise CheckError("unreadable sample in %s" % output_file)
    except (CheckError, OSError) as error:
        print("ERROR: %s" % error)
        print("scan shift: could not run")
        return 2

    # each output is its input delayed by the chain's length
    notes = []
    print("%-6s %7s %9s %9s %11s %8s" % ("chain", "length", "inverted", "compared", "mismatches", "unknown"))
    for chain in range(CHAINS):
        length = lengths[chain]
        inverted = chains[chain]["inverted"]
        sent = streams[chain]
        received = [sample[CHAINS - 1 - chain].lower() for sample in samples]
        compared = 0
        wrong = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles):
            expected = str(sent[cycle - length] ^ inverted)
            compared += 1
            if received[cycle] in "xz":
                unknown += 1
            elif received[cycle] != expected:
                wrong += 1
            if received[cycle] != expected and first is None:
                first = cycle
        print("%-6d %7d %9s %9d %11d %8d" % (chain, length, "yes" if inverted else "no", compared, wrong, unknown))
        if wrong or unknown or compared == 0:
            note = "chain %d: first wrong bit at cycle %s" % (chain, first)
            fit = best_delay(sent, received, inverted)
            if fit:
                note += ", its known bits fit a delay of %d cycles best (%d differ)" % fit
            notes.append(note)

    for note in notes:
        print("FAIL: %s" % note)
    print("shifted %d cycles of clk at 50 ns, compile and simulation took %.0f s, %.0f s in all"
          % (cycles, simulated - compiled, time.time() - started))
    if notes:
        print("scan shift: failed, %d of %d chains in %s" % (len(notes), CHAINS, args.netlist))
        return 1
    print("scan shift: passed for %s" % args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
