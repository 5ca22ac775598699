#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "xcheck_tb.sv")
CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAMS = "ihp-sg13g2/libs.ref/sg13g2_sram"
CONTROL = re.compile(r"valid|ready|req|ack|err|irq|^scan_out$")


class CheckError(Exception):
    pass


def run(command, timeout, log, cwd=None, stdin=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    stdin=stdin)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s" % (command[0], timeout))
        except FileNotFoundError:
            raise CheckError("%s is not installed" % command[0])
    if result.returncode != 0:
        raise CheckError("%s failed (exit %d), see %s\n%s" % (command[0], result.returncode, log, open(log).read()[-3000:]))


def output_ports(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % top, text, re.S)
    if not header:
        raise CheckError("no module %s in %s" % (top, path))
    ports = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(0))
    if not ports:
        raise CheckError("no output port found in %s" % path)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the check")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not installed" % tool)
        design = json.load(open(args.design))
        top = design["top"]
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)

        # sources, patched in a copy when asked
        source_root = ROOT
        if args.patch:
            source_root = os.path.join(work, "source")
            shutil.rmtree(source_root, ignore_errors=True)
            for path in design["files"]:
                os.makedirs(os.path.dirname(os.path.join(source_root, path)), exist_ok=True)
                shutil.copy(os.path.join(ROOT, path), os.path.join(source_root, path))
            with open(args.patch) as patch:
                run(["patch", "-p1", "--batch", "--forward", "-d", source_root], 60, os.path.join(work, "patch.log"),
                    stdin=patch)
        files = [os.path.join(source_root, path) for path in design["files"]]
        for path in files:
            if not os.path.isfile(path):
                raise CheckError("no source file %s" % path)

        # every control output of the top level must be watched by the testbench
        controls = [port for port in output_ports(os.path.join(source_root, "rtl", top + ".sv"), top) if CONTROL.search(port)]

        # Icarus cannot elaborate the RTL's variable selects into packed
        # arrays of arrays, so yosys elaborates it first; its muxes then
        # merge unknown selects where an if statement would pick a branch,
        # which can only add unknowns
        libraries = [os.path.join(pdk, CELLS, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
        models = [os.path.join(pdk, CELLS, "verilog", "sg13g2_stdcell.v"), os.path.join(pdk, CELLS, "verilog", "sg13g2_udp.v")]
        for macro in design["macros"]:
            libraries.append(os.path.join(pdk, SRAMS, "lib", macro + "_typ_1p20V_25C.lib"))
            models.append(os.path.join(pdk, SRAMS, "verilog", macro + ".v"))
        models += [os.path.join(pdk, SRAMS, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   os.path.join(pdk, SRAMS, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        for path in libraries + models:
            if not os.path.isfile(path):
                raise CheckError("no kit file %s" % path)
        elaborated = os.path.join(work, top + "_rtl.v")
        script = os.path.join(work, "elaborate.ys")
        with open(script, "w") as handle:
            for library in libraries:
                handle.write("read_liberty -lib %s\n" % library)
            handle.write("read_slang %s --top %s\n" % (" ".join(files), top))
            handle.write("hierarchy -top %s\n" % top)
            handle.write("write_verilog -noattr %s\n" % elaborated)
        run(["yosys", "-q", "-s", script], args.timeout, os.path.join(work, "elaborate.log"))

        # yosys's own cell library covers the bitwise muxes that write_verilog
        # leaves as cells
        library = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
        simlib = os.path.join(library, "simlib.v")
        if not os.path.isfile(simlib):
            raise CheckError("no yosys simlib.v in '%s'" % library)

        image = os.path.join(work, "xcheck.vvp")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "xcheck_tb", TESTBENCH, elaborated, simlib] + models,
            args.timeout, os.path.join(work, "compile.log"))
        log = os.path.join(work, "simulate.log")
        run(["vvp", "-n", image], args.timeout, log)
        output = open(log).read()
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("ERROR: %s" % error)
        print("xcheck: could not run")
        return 2

    monitored = set(re.findall(r"^monitor (\w+)", output, re.M))
    summary = re.search(r"^samples (\d+) unknown (\d+)$", output, re.M)
    problems = ["%s is not watched by the testbench" % port for port in controls if port not in monitored]
    if not summary:
        print("ERROR: the simulation gave no summary, see %s" % log)
        print("xcheck: could not run")
        return 2
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    if samples == 0:
        problems.append("no edge was sampled after reset release")
    for line in re.findall(r"^(?:X|final) .*$", output, re.M):
        print(line)
    if unknown:
        problems.append("%d sampled values were unknown after reset release" % unknown)

    print("%d edges sampled after reset release, watching %s; %.0f s"
          % (samples, ", ".join(sorted(monitored)), time.time() - started))
    for problem in problems:
        print("FAIL: %s" % problem)
    source = "the RTL with %s" % args.patch if args.patch else "the RTL"
    if problems:
        print("xcheck: failed on %s" % source)
        return 1
    print("xcheck: passed on %s" % source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
