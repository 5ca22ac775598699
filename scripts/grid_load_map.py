import argparse
import csv
import os
import re
import sys
from pathlib import Path

import odb

COLUMNS = 12


class Failure(Exception):
    pass


def read_limit(path, layer_name, derate):
    text = Path(path).read_text()
    match = re.search(rf"^LAYER {layer_name}\s*\n(.*?)^END {layer_name}\b", text, re.S | re.M)
    if match is None:
        raise Failure(f"{path}: no layer {layer_name}")
    entry = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", match.group(1), re.M)
    if entry is None:
        raise Failure(f"{path}: no DCCURRENTDENSITY for {layer_name}")
    return derate * float(entry.group(1))


# instance power in mW from the sign-off power run's table, whose header
# names the instance and total power columns
def read_power(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if len(rows) < 2:
        raise Failure(f"{path}: no instances")
    header = [name.strip().lower() for name in rows[0]]
    names = [index for index, name in enumerate(header) if name in ("instance", "name", "inst")]
    totals = [index for index, name in enumerate(header) if re.fullmatch(r"(total|power)(_power)?(_mw|_w)?", name)]
    if not names or not totals:
        raise Failure(f"{path}: header {' '.join(rows[0])} names no instance and total power column")
    scale = 1e3 if header[totals[0]].endswith("_w") else 1.0
    power = {}
    for line, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            power[row[names[0]]] = scale * float(row[totals[0]])
        except (ValueError, IndexError):
            raise Failure(f"{path}:{line}: unreadable row {row}")
    return power


def load_design(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(db, arguments.odb)
    else:
        odb.read_lef(db, arguments.tech_lef)
        for path in arguments.lef or [os.path.join(os.path.dirname(arguments.tech_lef), "sg13g2_stdcell.lef")]:
            odb.read_lef(db, path)
        odb.read_def(db.getTech(), arguments.def_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure("no design read")
    return db


# current of each tap: an instance draws from the nearest tap column, split
# between the north and south tap by its distance to each edge
def tap_currents(loads, core, positions):
    left, bottom, right, top = core
    columns = [left + fraction * (right - left) for fraction in positions]
    currents = {(index, side): 0.0 for index in range(len(columns)) for side in ("north", "south")}
    for x, y, amps in loads:
        index = min(range(len(columns)), key=lambda number: abs(columns[number] - x))
        north = (y - bottom) / (top - bottom)
        currents[(index, "north")] += amps * north
        currents[(index, "south")] += amps * (1.0 - north)
    return currents


# tap columns that share the current equally: each at the middle of its third
# of the cumulative current along x
def balanced_positions(loads, core, count):
    left, _, right, _ = core
    ordered = sorted(loads)
    total = sum(amps for _, _, amps in ordered)
    positions = []
    for number in range(count):
        target = (number + 0.5) / count * total
        running = 0.0
        for x, _, amps in ordered:
            running += amps
            if running >= target:
                positions.append((x - left) / (right - left))
                break
    return positions


def main():
    parser = argparse.ArgumentParser(description="tap and band sizes from the power run's load map")
    parser.add_argument("--power", required=True, help="instance power table of the sign-off power run")
    parser.add_argument("--odb", help="the database that the power run read")
    parser.add_argument("--def", dest="def_path", help="a DEF in place of the database")
    parser.add_argument("--lef", action="append", help="cell or macro LEF for --def, by default the kit's cells")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the power run's corner")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed current")
    parser.add_argument("--derate", type=float, default=0.5, help="factor on the LEF limits")
    parser.add_argument("--taps", type=float, nargs="+", default=[0.20, 0.55, 0.85],
                        help="tap columns as fractions of the core width (GRID_TAP_POSITIONS)")
    parser.add_argument("--tap-width", type=float, default=8.0, help="TopMetal1 tap width in um (GRID_STRAP_WIDTH)")
    parser.add_argument("--band-width", type=float, default=24.0, help="Metal5 edge band width in um (GRID_BAND_WIDTH)")
    arguments = parser.parse_args()

    try:
        if bool(arguments.odb) == bool(arguments.def_path):
            raise Failure("give either --odb or --def")
        top_limit = read_limit(arguments.tech_lef, "TopMetal1", arguments.derate)
        band_limit = read_limit(arguments.tech_lef, "Metal5", arguments.derate)
        cut_limit = read_limit(arguments.tech_lef, "TopVia1", arguments.derate)
        power = read_power(arguments.power)
        block = load_design(arguments).getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        area = block.getCoreArea()
        core = (area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)

        loads = []
        missing = []
        # the power table writes names without the escapes that the database keeps
        instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
        for name, milliwatts in power.items():
            inst = instances.get(name.replace("\\", ""))
            if inst is None:
                missing.append(name)
                continue
            box = inst.getBBox()
            amps = arguments.scale * milliwatts * 1e-3 / arguments.volts
            loads.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu, amps))
        if missing:
            raise Failure(f"{len(missing)} instances of the power table not in the design, first {missing[0]}")
        total = sum(amps for _, _, amps in loads)
        if total <= 0:
            raise Failure("no current in the power table")
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("grid load map: could not be checked")
        return 1

    # load profile
    left, _, right, _ = core
    width = (right - left) / COLUMNS
    profile = [0.0] * COLUMNS
    for x, _, amps in loads:
        profile[min(COLUMNS - 1, max(0, int((x - left) / width)))] += amps
    print(f"{sum(power.values()):.1f} mW, {1e3 * total:.1f} mA a rail at {arguments.scale:g} times and {arguments.volts:g} V")
    print("share by column, west to east: " + " ".join(f"{100 * amps / total:.0f}%" for amps in profile))
    east = sum(amps for x, _, amps in loads if x >= left + 2 * (right - left) / 3)
    print(f"east third {100 * east / total:.0f}%")
    print(f"limits at {arguments.derate:g} of the LEF: TopMetal1 {top_limit:g} mA/um, Metal5 {band_limit:g} mA/um, "
          f"TopVia1 {cut_limit:g} mA a cut")

    # taps as placed and as balanced
    over = 0
    for label, positions in (("placed", arguments.taps),
                             ("balanced", balanced_positions(loads, core, len(arguments.taps)))):
        print(f"{label} taps at " + " ".join(f"{fraction:.2f}" for fraction in positions))
        for (index, side), amps in sorted(tap_currents(loads, core, positions).items()):
            milliamps = 1e3 * amps
            tap = milliamps / top_limit
            band = milliamps / 2 / band_limit
            cuts = milliamps / cut_limit
            short = label == "placed" and (tap > arguments.tap_width or band > arguments.band_width)
            over += short
            print(f"  {side} {positions[index]:.2f}: {milliamps:.1f} mA, TopMetal1 {tap:.1f} um, "
                  f"Metal5 band {band:.1f} um each way, {cuts:.0f} TopVia1 cuts"
                  + ("  FAIL" if short else ""))
    print(f"grid load map: {over} taps short of their width")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
