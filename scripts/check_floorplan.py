#!/usr/bin/env python3
import argparse
import os
import re
import sys

ASPECT = 1.6
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    (r"cmp_", "west"),
    (r"dsp_", "east"),
    (r"(ring_|test_mode|scan_|clk$|rst_n$)", "south"),
]
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"sg13g2_df")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        design["components"][match.group(1)] = (match.group(2), location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                            r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N", entry)
        boxes = [(layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
                 for layer, x1, y1, x2, y2, x, y in shapes]
        design["pins"][name.group(1)] = (use.group(1) if use else "SIGNAL", boxes)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        wiring = re.findall(r"(?:ROUTED|NEW) (\w+)", entry)
        design["nets"][name.group(1)] = (connections, wiring)
    return design


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # outline
    core_width = float(settings["CORE_WIDTH"])
    core_height = float(settings["CORE_HEIGHT"])
    margin_x = float(settings["MARGIN_X"])
    margin_y = float(settings["MARGIN_Y"])
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    die_width = (die_x2 - die_x1) / dbu
    die_height = (die_y2 - die_y1) / dbu
    check(abs(die_width - core_width - 2 * margin_x) < 0.01 and abs(die_height - core_height - 2 * margin_y) < 0.01,
          f"die {die_width:.2f} x {die_height:.2f} um matches the settings")
    check(abs(core_width / core_height - ASPECT) < 0.01 and abs(die_width / die_height - ASPECT) < 0.01,
          f"core {core_width / core_height:.3f} and die {die_width / die_height:.3f} wide for 1 tall")
    core = [round(value * dbu) for value in (margin_x, margin_y, margin_x + core_width, margin_y + core_height)]

    # utilization
    masters = {master for master, _ in design["components"].values()}
    lef_paths = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lef_paths += [os.path.join(sram_dir, master + ".lef") for master in masters if master.startswith("RM_IHPSG13")]
    sizes = read_sizes(lef_paths)
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    unplaced = [name for name, (_, location) in design["components"].items() if location is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced {' '.join(unplaced[:5])}")
    for name, (master, location) in design["components"].items():
        width, height, block = sizes[master]
        if location is None:
            continue
        if block:
            macro_area += width * height
            macros[name] = (master, location, width, height)
        elif not NOT_COUNTED.match(master):
            cell_area += width * height
            cells.append((name, master, location, width, height))
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    check(abs(utilization - arguments.utilization) <= arguments.tolerance,
          f"utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2) "
          f"within {arguments.tolerance:g} points of {arguments.utilization:g}%")

    # macros: orientation, core, keep-outs
    halo = float(settings["MACRO_PLACE_HALO"].split()[0]) * dbu
    boxes = {}
    turned = []
    outside = []
    for name, (master, location, width, height) in macros.items():
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width * dbu, y + height * dbu)
        boxes[name] = box
        if orient not in ("N", "FS"):
            turned.append(name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
    check(not turned, f"{len(macros) - len(turned)} of {len(macros)} macros in R0 or MX {' '.join(turned)}")
    check(not outside, f"{len(macros) - len(outside)} of {len(macros)} macros inside the core {' '.join(outside)}")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = boxes[names[first]]
            b = boxes[names[second]]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if apart < 2 * halo:
                check(False, f"{names[first]} and {names[second]} are {apart / dbu:.1f} um apart")
    intruders = 0
    for name, master, location, width, height in cells:
        x, y, _ = location
        for box in boxes.values():
            if x < box[2] + halo and x + width * dbu > box[0] - halo and y < box[3] + halo and y + height * dbu > box[1] - halo:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside a {halo / dbu:g} um macro keep-out")

    # clock tree settings
    # the library's fanout limit of 8 binds the tree; CTS_ARGS replaces the
    # flow's own tree settings, so clustering and spacing are read from it
    tree = settings.get("CTS_ARGS", "").split()
    def tree_value(flag):
        return tree[tree.index(flag) + 1] if flag in tree[:-1] else ""
    cluster_size = tree_value("-sink_clustering_size")
    distance = tree_value("-distance_between_buffers")
    check("-sink_clustering_enable" in tree and cluster_size.isdigit() and int(cluster_size) <= 8
          and distance.replace(".", "", 1).isdigit(),
          f"clock tree clusters of {cluster_size or 'unset'}, buffers every {distance or 'unset'} um")

    # pins and layers
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5" and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
          f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    misplaced = []
    taps = {}
    for name, (use, boxes) in design["pins"].items():
        if not boxes:
            misplaced.append(f"{name} (unplaced)")
        for layer, x1, y1, x2, y2 in boxes:
            edge = "west" if x1 <= die_x1 else "east" if x2 >= die_x2 else "south" if y1 <= die_y1 \
                else "north" if y2 >= die_y2 else "inside"
            if use in ("POWER", "GROUND"):
                taps.setdefault(name, []).append((edge, layer))
                continue
            side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
            if edge != side or layer not in SIGNAL_LAYERS:
                misplaced.append(f"{name} ({edge}, {layer})")
    check(not misplaced, f"{len(misplaced)} signal pins off their side or layers {' '.join(misplaced[:5])}")
    for net in ("VDD", "VSS"):
        shapes = taps.get(net, [])
        north = shapes.count(("north", "TopMetal1"))
        south = shapes.count(("south", "TopMetal1"))
        check(north == 3 and south == 3 and len(shapes) == 6, f"{net} taps on TopMetal1: {north} north, {south} south")
    high_wires = [name for name, (_, wiring) in design["nets"].items() if any(layer not in SIGNAL_LAYERS for layer in wiring)]
    check(not high_wires, f"{len(high_wires)} signal nets wired above Metal5")

    # scan
    plain = [name for name, master, *_ in cells if PLAIN_FLOPS.match(master)]
    scan = {name for name, master, *_ in cells if SCAN_FLOPS.match(master)}
    check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} flops not scan-replaced")
    stitched = sum(1 for connections, _ in design["nets"].values()
                   if any(instance in scan and pin == "SCD" for instance, pin in connections))
    if not stitched:
        print(f"note  scan chains not stitched yet, chain count ({arguments.chains}) not judged")
    else:
        # each scan input reaches its first flop through its port buffer and
        # any repeaters that the resizer put on the wire
        buffer_outputs = {}
        for connections, _ in design["nets"].values():
            for instance, pin in connections:
                if pin == "X":
                    buffer_outputs[instance] = connections
        chains = 0
        for connections, _ in design["nets"].values():
            if not any(instance == "PIN" and re.match(r"scan_in", pin) for instance, pin in connections):
                continue
            reached = list(connections)
            frontier = list(connections)
            for _ in range(8):
                frontier = [connection for instance, pin in frontier if pin == "A"
                            for connection in buffer_outputs.get(instance, [])]
                reached += frontier
            if any(instance in scan and pin == "SCD" for instance, pin in reached):
                chains += 1
        check(chains == arguments.chains, f"{chains} scan chains begin at scan_in, {arguments.chains} expected")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
