import argparse
import csv
import hashlib
import heapq
import json
import math
import os
import re
import sys
from pathlib import Path

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 5.0
# metal is looked for this far on either side of a segment, in steps, and
# not beyond the last, which can only understate a width
REACH_UM = (2.0, 10.0, 50.0)
# node pitch of the grid solver: ten tracks of the layer, at most 10 um
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10
WORST_COUNT = 10
# the solver's log gives total power to three digits
TAP_TOLERANCE = 0.01


class Failure(Exception):
    pass


# routing layers in mA per um of width, cut layers in mA per cut
def read_limits(path, derate):
    limits = {}
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", Path(path).read_text(), re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        entry = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if entry is None:
            continue
        try:
            limits[name] = (kind.group(1), derate * float(entry.group(1)))
        except ValueError:
            raise Failure(f"{path}: DCCURRENTDENSITY of {name} is a table ({entry.group(1).strip()}), not read")
    if not limits:
        raise Failure(f"{path}: no DCCURRENTDENSITY found")
    return limits, order


def read_log(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    figures = {}
    for key, label in (("watts", "Total power"), ("volts", "Supply voltage")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*[WV]\s*$", text, re.M)
        if match is None:
            raise Failure(f"{path}: no line '{label}'")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise Failure(f"{path}: unparsed line {match.group(0)}")
    return figures


# the figures must come from the database given, so its digest must be
# among the inputs of the sign-off run
def check_inputs(report_path, design_path):
    try:
        report = json.loads(Path(report_path).read_text())
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError):
        raise Failure(f"{report_path}: no sign-off report with its inputs")
    digest = hashlib.sha256()
    with open(design_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        raise Failure(f"{design_path} is none of the files that the sign-off run of {report_path} read")
    return report


class Grid:
    def __init__(self, dbu):
        self.size = round(BUCKET_UM * dbu)
        self.cells = {}

    def keys(self, x1, y1, x2, y2):
        for i in range(x1 // self.size, x2 // self.size + 1):
            for j in range(y1 // self.size, y2 // self.size + 1):
                yield i, j

    def add(self, box, item):
        for key in self.keys(*box):
            self.cells.setdefault(key, []).append(item)

    def query(self, x1, y1, x2, y2):
        found = {}
        for key in self.keys(x1, y1, x2, y2):
            for item in self.cells.get(key, ()):
                found[id(item)] = item
        return found.values()


def transform(orient, origin, x, y):
    turned = {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MY": (-x, y), "MYR90": (-y, -x), "MX": (x, -y), "MXR90": (y, x),
    }[orient]
    return turned[0] + origin[0], turned[1] + origin[1]


def placed_box(inst, box):
    orient = inst.getOrient()
    origin = inst.getOrigin()
    x1, y1 = transform(orient, origin, box.xMin(), box.yMin())
    x2, y2 = transform(orient, origin, box.xMax(), box.yMax())
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def via_boxes(sbox):
    via = sbox.getTechVia() or sbox.getBlockVia()
    x, y = sbox.getViaXY()
    boxes = [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
             for box in via.getBoxes()]
    return via, boxes


def node_pitch(layer, dbu):
    return min(round(NODE_PITCH_UM * dbu), NODE_PITCH_TRACKS * max(1, layer.getPitch()))


# metal of the net per routing layer, its own wiring apart from instance pins,
# and its via arrays, each with the cut groups that the grid solver gives a
# node pair
def collect_net(net, dbu):
    wires = {}
    pins = {}
    cuts = {}
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                wires.setdefault(sbox.getTechLayer().getName(), []).append(box)
                continue
            via, boxes = via_boxes(sbox)
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            cut_boxes = []
            for layer, box in boxes:
                if layer.getType() == "CUT":
                    cut_boxes.append((layer.getName(), box))
                else:
                    wires.setdefault(layer.getName(), []).append(box)
            if not cut_boxes:
                raise Failure(f"via {via.getName()} of {net.getName()} has no cut")
            # a via array narrower than the node pitch is one node pair of
            # the solver, a wider one a node pair per cut
            x, y = sbox.getViaXY()
            array = {"cuts": len(cut_boxes), "amps": 0.0, "at": (x / dbu, y / dbu)}
            if max(sbox.getDX(), sbox.getDY()) < min(node_pitch(bottom, dbu), node_pitch(top, dbu)):
                cuts.setdefault(cut_boxes[0][0], []).append((x, y, len(cut_boxes), array))
            else:
                for name, (x1, y1, x2, y2) in cut_boxes:
                    cuts.setdefault(name, []).append(((x1 + x2) // 2, (y1 + y2) // 2, 1, array))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    wires.setdefault(box.getTechLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for term in net.getITerms():
        inst = term.getInst()
        if not inst.isPlaced():
            continue
        for pin in term.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    pins.setdefault(layer.getName(), []).append(placed_box(inst, box))
    return wires, pins, cuts


# extent of the intervals' union around point, within point +- reach, and
# whether the reach cut it short
def covered(intervals, point, reach):
    low = high = None
    for start, end in sorted(intervals):
        if high is not None and start > high:
            if low <= point <= high:
                break
            low = high = None
        if low is None:
            low, high = start, end
        else:
            high = max(high, end)
    if low is None or not low <= point <= high:
        return 0, False
    clipped = high > point + reach or low < point - reach
    return min(high, point + reach) - max(low, point - reach), clipped


# narrowest metal across a segment that runs along x (along = 0) or y
# (along = 1) from start to end, at the cross positions in points
def width_across(index, along, start, end, points, reach):
    if along == 0:
        window = (start, min(points) - reach, end, max(points) + reach)
    else:
        window = (min(points) - reach, start, max(points) + reach, end)
    boxes = [box for box in index.query(*window)
             if box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]]
    edges = sorted({start, end} | {value for box in boxes for value in (box[along], box[along + 2])
                                   if start < value < end})
    probes = [(first + second) / 2 for first, second in zip(edges, edges[1:])] or [start]
    narrowest = None
    clipped = False
    for probe in probes:
        spans = [(box[1 - along], box[3 - along]) for box in boxes if box[along] <= probe <= box[along + 2]]
        for point in points:
            width, cut = covered(spans, point, reach)
            if narrowest is None or width < narrowest:
                narrowest, clipped = width, cut
    return narrowest, clipped


def segment_width(index, x0, y0, x1, y1, reaches):
    for reach in reaches:
        found = []
        if abs(x1 - x0) >= abs(y1 - y0):
            found.append(width_across(index, 0, min(x0, x1), max(x0, x1), {y0, y1}, reach))
        if abs(y1 - y0) >= abs(x1 - x0):
            found.append(width_across(index, 1, min(y0, y1), max(y0, y1), {x0, x1}, reach))
        width, clipped = min(found)
        if not clipped:
            break
    return width


def inside(index, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in index.query(x, y, x, y))


def read_currents(path, routing):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {HEADER}")
        count = 0
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            count += 1
            yield row[0], values[0], values[1], row[3], values[2], values[3], values[4]
    if not count:
        raise Failure(f"{path}: no segments")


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


# the design's pin shapes of the net, which the IR analysis takes as its
# sources, each named by its edge and its place along the core's width
def tap_boxes(net, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    taps = []
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is None:
                    continue
                middle_x = (box.xMin() + box.xMax()) / 2
                middle_y = (box.yMin() + box.yMax()) / 2
                side = "north" if middle_y > (die.yMin() + die.yMax()) / 2 else "south"
                fraction = (middle_x - core.xMin()) / core.dx()
                taps.append({"layer": box.getTechLayer().getName(),
                             "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                             "name": f"{side} {fraction:.2f}", "amps": 0.0})
    if not taps:
        raise Failure(f"{net.getName()} has no pins to feed it")
    return sorted(taps, key=lambda tap: (tap["name"].split()[0], tap["box"][0]))


def tap_of(taps, layer, x, y):
    for tap in taps:
        box = tap["box"]
        if tap["layer"] == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return tap
    return None


def check_net(net_name, path, block, tech, limits, order, arguments):
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None or not net.getSigType() in ("POWER", "GROUND"):
        raise Failure(f"{path}: {net_name} is no supply net of the design")
    routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    wires, pins, cuts = collect_net(net, dbu)
    taps = tap_boxes(net, block)

    indexes = {}
    wire_indexes = {}
    for name in set(wires) | set(pins):
        indexes[name] = Grid(dbu)
        wire_indexes[name] = Grid(dbu)
        for box in wires.get(name, []):
            indexes[name].add(box, box)
            wire_indexes[name].add(box, box)
        for box in pins.get(name, []):
            indexes[name].add(box, box)

    # cut layer between two routing layers, in the technology's order
    between = {}
    for index, name in enumerate(order):
        if name in routing and index + 2 < len(order) and order[index + 2] in routing:
            between[(name, order[index + 2])] = order[index + 1]

    reaches = [round(reach * dbu) for reach in REACH_UM]
    groups = {}
    worst = {"wire": [], "via": []}

    def record(layer, kind, density, limit, unit, size, at, amps):
        group = groups.setdefault((layer, kind), {"count": 0, "over": 0, "worst": None})
        group["count"] += 1
        group["over"] += density > limit
        if group["worst"] is None or density > group["worst"][0]:
            group["worst"] = (density, limit, unit, size, at)
        if kind in worst:
            entry = (density / limit, group["count"], layer, density, unit, size, at, amps)
            if len(worst[kind]) < WORST_COUNT:
                heapq.heappush(worst[kind], entry)
            else:
                heapq.heappushpop(worst[kind], entry)

    via_rows = {}
    for layer0, x0, y0, layer1, x1, y1, current in read_currents(path, routing):
        amps = abs(current) * arguments.scale
        points = [round(value * dbu) for value in (x0, y0, x1, y1)]

        # every element with one node on a tap carries that tap's current
        # one way only, since the tap's nodes are held at the supply
        first = tap_of(taps, layer0, *points[:2])
        second = tap_of(taps, layer1, *points[2:])
        if first is not second:
            (first or second)["amps"] += amps

        if layer0 == layer1:
            if layer0 not in limits:
                raise Failure(f"{path}: {layer0} has no current limit in {arguments.tech_lef}")
            if layer0 not in indexes:
                raise Failure(f"{path}: {net_name} has no metal on {layer0}")
            width = segment_width(indexes[layer0], *points, reaches)
            if not width:
                raise Failure(f"{path}: segment {layer0} ({x0}, {y0}) to ({x1}, {y1}) leaves the metal of {net_name}")
            # a segment that leaves the net's own wiring runs in instance pins
            on_grid = inside(wire_indexes[layer0], *points[:2]) and inside(wire_indexes[layer0], *points[2:]) \
                and segment_width(wire_indexes[layer0], *points, reaches[:1]) > 0
            record(layer0, "wire" if on_grid else "pin", 1e3 * amps / (width / dbu), limits[layer0][1], "mA/um",
                   width / dbu, (x0, y0, x1, y1), amps)
            continue
        if routing[layer0] > routing[layer1]:
            layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
            points = points[2:] + points[:2]
        cut = between.get((layer0, layer1))
        if cut is None:
            raise Failure(f"{path}: {layer0} and {layer1} are not adjacent layers")
        if cut not in limits:
            raise Failure(f"{path}: {cut} has no current limit in {arguments.tech_lef}")
        via_rows.setdefault(cut, []).append((amps, points, layer0, layer1, (x0, y0, x1, y1)))

    # via arrays
    # the solver merges the nodes of nearby cuts, so a via row stands for the
    # cut groups whose nodes lie within half a node pitch of both its ends;
    # its current is shared among their arrays by cuts, and each array is
    # judged by its current over all its cuts
    pitches = {layer.getName(): node_pitch(layer, dbu) for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    arrays = {}
    for cut, rows in via_rows.items():
        index = Grid(dbu)
        for unit in cuts.get(cut, []):
            index.add(unit[:2] * 2, unit)
            arrays[id(unit[3])] = (cut, unit[3])
        for amps, (xa, ya, xb, yb), bottom, top, at in rows:
            for widen in (1, 2, 4):
                reach_bottom = widen * pitches[bottom] // 2
                reach_top = widen * pitches[top] // 2
                near = [unit for unit in index.query(xa - reach_bottom, ya - reach_bottom, xa + reach_bottom, ya + reach_bottom)
                        if max(abs(unit[0] - xa), abs(unit[1] - ya)) <= reach_bottom
                        and max(abs(unit[0] - xb), abs(unit[1] - yb)) <= reach_top]
                if near:
                    break
            if not near:
                raise Failure(f"{path}: no {cut} cut of {net_name} found for the via at ({at[0]}, {at[1]})")
            total = sum(unit[2] for unit in near)
            for unit in near:
                unit[3]["amps"] += amps * unit[2] / total
    for cut, array in arrays.values():
        record(cut, "via", 1e3 * array["amps"] / array["cuts"], limits[cut][1], "mA per cut", array["cuts"],
               array["at"], array["amps"])
    stubs = sum(array["cuts"] for cut, array in arrays.values() if not array["amps"])

    return {"net": net_name, "groups": groups, "stubs": stubs, "taps": taps,
            "worst": {kind: sorted(entries, reverse=True) for kind, entries in worst.items()}}


def place(at):
    return f"({at[0]:g}, {at[1]:g})" + (f" to ({at[2]:g}, {at[3]:g})" if len(at) == 4 else "")


# worst item per layer, and the taps against the rail's current from the log
def print_rail(rail, order, expected, scale):
    over = 0
    rows = []
    for (layer, kind), group in sorted(rail["groups"].items(),
                                       key=lambda entry: (order.index(entry[0][0]), entry[0][1] == "pin")):
        density, limit, unit, size, at = group["worst"]
        share = 100 * density / limit
        judged = kind != "pin"
        if judged:
            over += group["over"]
        status = ("FAIL" if group["over"] else "pass") if judged else "note"
        size = f"{size:g} um wide" if kind != "via" else f"{size} cuts"
        print(f"{status}  {rail['net']} {layer} {kind}s: {group['count']}, worst {density:.4g} {unit} of {limit:g} "
              f"({share:.0f}%), {size}, at {place(at)}, {group['over']} over"
              + ("" if judged else ", inside instance pins and not judged"))
        rows.append((layer, kind, group["count"], f"{density:.4g} {unit}", f"{limit:g} {unit}", f"{share:.0f}%",
                     str(group["over"]) if judged else "not judged"))
    if rail["stubs"]:
        print(f"note  {rail['net']}: {rail['stubs']} cuts in arrays that carry no current")

    carried = sum(tap["amps"] for tap in rail["taps"])
    short = abs(carried - expected) > TAP_TOLERANCE * expected
    print(f"{'FAIL' if short else 'pass'}  {rail['net']} taps: {len(rail['taps'])} carry {1e3 * carried:.2f} mA "
          f"at {scale:g} times, the log's total power gives {1e3 * expected:.2f} mA"
          + (": the analysis fed the rail elsewhere than at the design's pins" if short else ""))
    for tap in rail["taps"]:
        print(f"      {rail['net']} tap {tap['name']}: {1e3 * tap['amps'] / scale:.2f} mA, "
              f"{1e3 * tap['amps']:.2f} mA at {scale:g} times")
    return over + short, rows


def csv_table(title, header, rows):
    def cell(value):
        text = str(value)
        return f'"{text}"' if "," in text or '"' in text else text
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{name}"' for name in header), ""]
    lines.extend("   " + ", ".join(cell(value) for value in row) for row in rows)
    return "\n".join(lines) + "\n\n"


def write_table(path, rails, layer_rows, scale, derate, source):
    text = f".. generated by scripts/current_density.py (make power-report) from {source}\n\n"
    rows = [[rail["net"], *row] for rail in rails for row in layer_rows[rail["net"]]]
    text += csv_table(f"Current density at {scale:g} times, against {derate:g} of the LEF limits",
                       ["Rail", "Layer", "Kind", "Items", "Worst", "Limit", "Share", "Over"], rows)
    rows = []
    for rail in rails:
        for rank, (share, _, layer, density, unit, width, at, amps) in enumerate(rail["worst"]["wire"], start=1):
            rows.append([rail["net"], rank, layer, place(at[:2]), place(at[2:]), f"{width:g}", f"{1e3 * amps:.3f}",
                         f"{density:.4g}", f"{100 * share:.0f}%"])
    text += csv_table(f"Worst wire segments at {scale:g} times",
                       ["Rail", "Rank", "Layer", "From (um)", "To (um)", "Width (um)", "Current (mA)",
                        "Density (mA/um)", "Share"], rows)
    rows = []
    for rail in rails:
        for rank, (share, _, layer, density, unit, cuts, at, amps) in enumerate(rail["worst"]["via"], start=1):
            rows.append([rail["net"], rank, layer, place(at), cuts, f"{1e3 * amps:.3f}", f"{density:.4g}",
                         f"{100 * share:.0f}%"])
    text += csv_table(f"Worst via arrays at {scale:g} times",
                       ["Rail", "Rank", "Cut layer", "At (um)", "Cuts", "Current (mA)", "Per cut (mA)", "Share"], rows)
    rows = []
    for rail in rails:
        carried = sum(tap["amps"] for tap in rail["taps"])
        for tap in rail["taps"]:
            box = tap["box"]
            rows.append([rail["net"], tap["name"], f"{(box[0] + box[2]) / 2 / rail['dbu']:g}",
                         f"{(box[2] - box[0]) / rail['dbu']:g}", f"{1e3 * tap['amps'] / scale:.2f}",
                         f"{1e3 * tap['amps']:.2f}", f"{100 * tap['amps'] / carried:.1f}%"])
    text += csv_table("Tap currents",
                       ["Rail", "Tap", "Centre x (um)", "Width (um)", "Workload (mA)", f"At {scale:g} times (mA)",
                        "Share of the rail"], rows)
    Path(path).write_text(text.rstrip("\n") + "\n")


def write_layout(path, block, rails, scale):
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return [value / dbu for value in box]

    die = block.getDieArea()
    core = block.getCoreArea()
    macros = [microns((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
              for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    taps = [{"net": rail["net"], "name": tap["name"], "box": microns(tap["box"]), "milliamps": 1e3 * tap["amps"]}
            for rail in rails for tap in rail["taps"]]
    Path(path).write_text(json.dumps({
        "die": microns((die.xMin(), die.yMin(), die.xMax(), die.yMax())),
        "core": microns((core.xMin(), core.yMin(), core.xMax(), core.yMax())),
        "macros": macros, "taps": taps, "scale": scale}, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="supply current density against the derated limits of the technology LEF")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.log from the sign-off IR check")
    parser.add_argument("--odb", help="the database that the IR check read")
    parser.add_argument("--def", dest="def_path", help="a DEF in place of the database")
    parser.add_argument("--lef", action="append", help="cell or macro LEF for --def, by default the kit's cells")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed current")
    parser.add_argument("--derate", type=float, default=0.5, help="factor on the LEF limits")
    parser.add_argument("--report", help="report.json of the sign-off run, whose inputs must hold the design read")
    parser.add_argument("--table", help="reStructuredText tables to write")
    parser.add_argument("--layout", help="die, memories and taps with their currents to write, for the drop maps")
    arguments = parser.parse_args()

    try:
        if bool(arguments.odb) == bool(arguments.def_path):
            raise Failure("give either --odb or --def")
        source = "the IR outputs given"
        if arguments.report:
            report = check_inputs(arguments.report, arguments.odb or arguments.def_path)
            source = f"sign-off's output of {report.get('name')} (SIGNOFF {report.get('verdict')}) and the database that it read"
        limits, order = read_limits(arguments.tech_lef, arguments.derate)
        files = sorted(Path(arguments.ir).glob("*.current.csv"))
        if not files:
            raise Failure(f"no current files in {arguments.ir}")
        names = [path.name[:-len(".current.csv")] for path in files]
        logs = {name: read_log(Path(arguments.ir) / f"{name}.log") for name in names}
        supply = max(log["volts"] for log in logs.values())
        if supply <= 0:
            raise Failure(f"no supply voltage in the logs of {arguments.ir}")
        db = load_design(arguments)
        block = db.getChip().getBlock()
        kinds = {block.findNet(name).getSigType() for name in names if block.findNet(name)}
        if not {"POWER", "GROUND"} <= kinds:
            raise Failure(f"current files for a power and a ground net expected, found {' '.join(path.name for path in files)}")

        print(f"limits at {arguments.derate:g} of the LEF: " +
              ", ".join(f"{name} {limit:g}" for name, (_, limit) in sorted(limits.items(), key=lambda entry: order.index(entry[0]))))
        print(f"currents scaled by {arguments.scale:g}")
        rails = []
        for name, path in zip(names, files):
            rails.append(check_net(name, path, block, db.getTech(), limits, order, arguments))
            rails[-1]["dbu"] = block.getDbUnitsPerMicron()
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("current density: could not be checked")
        return 1

    over = 0
    layer_rows = {}
    for rail in rails:
        expected = arguments.scale * logs[rail["net"]]["watts"] / supply
        failed, layer_rows[rail["net"]] = print_rail(rail, order, expected, arguments.scale)
        over += failed
    for rail in rails:
        share, kind, layer = max((100 * group["worst"][0] / group["worst"][1], kind, layer)
                                 for (layer, kind), group in rail["groups"].items() if kind != "pin")
        print(f"net {rail['net']}: worst {layer} {kind} at {share:.0f}% of its limit")
    if arguments.table:
        write_table(arguments.table, rails, layer_rows, arguments.scale, arguments.derate, source)
    if arguments.layout:
        write_layout(arguments.layout, block, rails, arguments.scale)
    print(f"current density: {over} items over the limit")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
