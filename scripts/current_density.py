import argparse
import csv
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


def check_net(net_name, path, block, tech, limits, order, arguments, report):
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None or not net.getSigType() in ("POWER", "GROUND"):
        raise Failure(f"{path}: {net_name} is no supply net of the design")
    routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    wires, pins, cuts = collect_net(net, dbu)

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

    def record(layer, kind, density, limit, unit, size, at):
        group = groups.setdefault((layer, kind), {"count": 0, "over": 0, "worst": None})
        group["count"] += 1
        group["over"] += density > limit
        if group["worst"] is None or density > group["worst"][0]:
            group["worst"] = (density, limit, unit, size, at)

    via_rows = {}
    for layer0, x0, y0, layer1, x1, y1, current in read_currents(path, routing):
        amps = abs(current) * arguments.scale
        points = [round(value * dbu) for value in (x0, y0, x1, y1)]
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
                   f"{width / dbu:g} um wide", (x0, y0, x1, y1))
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
        record(cut, "via", 1e3 * array["amps"] / array["cuts"], limits[cut][1], "mA per cut", f"{array['cuts']} cuts",
               array["at"])
    stubs = sum(array["cuts"] for cut, array in arrays.values() if not array["amps"])

    # worst item per layer
    over = 0
    for (layer, kind), group in sorted(groups.items(), key=lambda entry: (order.index(entry[0][0]), entry[0][1] == "pin")):
        density, limit, unit, size, at = group["worst"]
        place = f"({at[0]:g}, {at[1]:g})" + (f" to ({at[2]:g}, {at[3]:g})" if len(at) == 4 else "")
        share = 100 * density / limit
        judged = kind != "pin"
        if judged:
            over += group["over"]
            report.append((net_name, layer, kind, share))
        status = ("FAIL" if group["over"] else "pass") if judged else "note"
        print(f"{status}  {net_name} {layer} {kind}s: {group['count']}, worst {density:.4g} {unit} of {limit:g} "
              f"({share:.0f}%), {size}, at {place}, {group['over']} over"
              + ("" if judged else ", inside instance pins and not judged"))
    if stubs:
        print(f"note  {net_name}: {stubs} cuts in arrays that carry no current")
    return over


def main():
    parser = argparse.ArgumentParser(description="supply current density against the derated limits of the technology LEF")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv from the sign-off IR check")
    parser.add_argument("--odb", help="the database that the IR check read")
    parser.add_argument("--def", dest="def_path", help="a DEF in place of the database")
    parser.add_argument("--lef", action="append", help="cell or macro LEF for --def, by default the kit's cells")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed current")
    parser.add_argument("--derate", type=float, default=0.5, help="factor on the LEF limits")
    arguments = parser.parse_args()

    try:
        if bool(arguments.odb) == bool(arguments.def_path):
            raise Failure("give either --odb or --def")
        limits, order = read_limits(arguments.tech_lef, arguments.derate)
        files = sorted(Path(arguments.ir).glob("*.current.csv"))
        if not files:
            raise Failure(f"no current files in {arguments.ir}")
        db = load_design(arguments)
        block = db.getChip().getBlock()
        kinds = {block.findNet(path.name[:-len(".current.csv")]).getSigType()
                 for path in files if block.findNet(path.name[:-len(".current.csv")])}
        if not {"POWER", "GROUND"} <= kinds:
            raise Failure(f"current files for a power and a ground net expected, found {' '.join(path.name for path in files)}")

        print(f"limits at {arguments.derate:g} of the LEF: " +
              ", ".join(f"{name} {limit:g}" for name, (_, limit) in sorted(limits.items(), key=lambda entry: order.index(entry[0]))))
        print(f"currents scaled by {arguments.scale:g}")
        over = 0
        report = []
        for path in files:
            over += check_net(path.name[:-len(".current.csv")], path, block, db.getTech(), limits, order, arguments, report)
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("current density: could not be checked")
        return 1

    for net_name in sorted({entry[0] for entry in report}):
        worst = max((entry for entry in report if entry[0] == net_name), key=lambda entry: entry[3])
        print(f"net {net_name}: worst {worst[1]} {worst[2]} at {worst[3]:.0f}% of its limit")
    print(f"current density: {over} items over the limit")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
