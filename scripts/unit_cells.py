#!/usr/bin/env python3

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UNITS = {
    "tsu_intake": "yeovil_tsu.u_intake",
    "tsu_bank (4)": "yeovil_tsu.g_bank",
    "tsu_xbar": "yeovil_tsu.u_xbar",
    "tsu_ready_queue": "yeovil_tsu.u_ready_queue",
    "tsu_ready_parked": "yeovil_tsu.u_ready_queue.u_parked",
    "tsu_dispatch": "yeovil_tsu.u_dispatch",
    "tsu_ring": "yeovil_tsu.u_ring",
    "tsu_mbist": "yeovil_tsu.u_mbist",
    "top level": "yeovil_tsu",
}


def synthesize(root, work):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    macros = sorted((kit / "sg13g2_sram/lib").glob("RM_IHPSG13_*P_512x*_c2_bm_bist_slow_1p08V_125C.lib"))
    files = ["rtl/tsu_pkg.sv"] + sorted(str(path) for path in Path(root, "rtl").glob("*.sv") if path.name != "tsu_pkg.sv")
    script = [f"read_liberty -lib {path}" for path in macros + [cells]]
    script += [
        f"read_slang {' '.join(files)} --top yeovil_tsu --keep-hierarchy",
        "hierarchy -top yeovil_tsu",
        "synth -top yeovil_tsu",
        f"dfflibmap -liberty {cells}",
        f"abc -liberty {cells}",
        "opt_clean",
        f"tee -o {work}/stat.txt stat -liberty {cells}",
    ]
    Path(work, "units.ys").write_text("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", f"{work}/units.ys"], cwd=root, check=True,
                   stdout=subprocess.DEVNULL, env={**os.environ, "TMPDIR": "/tmp"})
    return Path(work, "stat.txt").read_text()


def local_counts(stat):
    counts = {}
    for name, body in re.findall(r"=== (\S+) ===(.*?)(?==== |\Z)", stat, re.S):
        # kit cells alone, so that macros and submodule instances are not counted
        kit_cells = re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_\S+)$", body, re.M)
        cells = sum(int(number) for number, _ in kit_cells)
        flops = sum(int(number) for number, cell in kit_cells if re.match(r"sg13g2_s?dfr", cell))
        path = name.split("$")[1] if "$" in name else name
        counts[path] = (cells, flops)
    return counts


def unit_of(path):
    inside = [unit for unit, prefix in UNITS.items() if path == prefix or path.startswith((prefix + ".", prefix + "["))]
    return max(inside, key=lambda unit: len(UNITS[unit]), default=None)


def main():
    root = Path(__file__).resolve().parent.parent
    with tempfile.TemporaryDirectory() as work:
        counts = local_counts(synthesize(root, work))
    if not sum(cells for cells, _ in counts.values()):
        sys.exit("unit_cells: no kit cells in the yosys report")
    outside = [path for path in counts if unit_of(path) is None]
    if outside:
        sys.exit(f"unit_cells: modules outside yeovil_tsu in the yosys report: {', '.join(outside)}")

    totals = {unit: [0, 0] for unit in UNITS}
    for path, (cells, flops) in counts.items():
        totals[unit_of(path)][0] += cells
        totals[unit_of(path)][1] += flops

    print(f"{'unit':<18}{'cells':>8}{'flops':>8}")
    for unit, (cells, flops) in totals.items():
        print(f"{unit:<18}{cells:>8}{flops:>8}")
    total_cells = sum(cells for cells, _ in totals.values())
    total_flops = sum(flops for _, flops in totals.values())
    print(f"{'total':<18}{total_cells:>8}{total_flops:>8}")


if __name__ == "__main__":
    main()
