import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BINS_ACROSS = 300
# viridis, from no drop to the worst
COLOURS = ["#440154", "#481a6c", "#472f7d", "#414487", "#39568c", "#31688e", "#2a788e", "#23888e",
           "#1f988b", "#22a884", "#35b779", "#54c568", "#7ad151", "#a5db36", "#d2e21b", "#fde725"]
# text height as a share of the die's width
TEXT_SHARE = 1 / 58


class Failure(Exception):
    pass


def read_log(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    figures = {}
    for key, label in (("volts", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", text, re.M)
        if match is None:
            raise Failure(f"{path}: no line '{label}'")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise Failure(f"{path}: unparsed line {match.group(0)}")
    return figures


# drop at every instance terminal that the solver reports
def read_voltages(path, supply):
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volts = (float(row[index]) for index in (3, 4, 5))
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            points.append((abs(volts - supply), x, y, row[0].replace("\\", "")))
    if not points:
        raise Failure(f"{path}: no terminals")
    return points


def signoff_items(report_path):
    try:
        report = json.loads(Path(report_path).read_text())
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError, TypeError):
        raise Failure(f"{report_path}: no IR check in the sign-off report")
    return report, items


def text(generator, string, x, y, height, anchor="left"):
    region = generator.text(string, 0.001, height / 0.7)
    box = region.bbox()
    shift = {"left": 0, "middle": -box.width() // 2, "right": -box.width()}[anchor]
    return region.moved(round(x * 1000) + shift, round(y * 1000))


def um_box(x1, y1, x2, y2):
    return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


def draw(net, points, worst, layout_data, scale, title, path, width):
    x1, y1, x2, y2 = layout_data["die"]
    size = (x2 - x1) / BINS_ACROSS
    letter = (x2 - x1) * TEXT_SHARE
    bins = {}
    for drop, x, y, _ in points:
        key = (int((x - x1) // size), int((y - y1) // size))
        bins[key] = max(bins.get(key, 0.0), drop)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    levels = [db.Region() for _ in COLOURS]
    for (i, j), drop in bins.items():
        level = min(len(COLOURS) - 1, int(len(COLOURS) * drop / worst))
        levels[level].insert(um_box(x1 + i * size, y1 + j * size, x1 + (i + 1) * size, y1 + (j + 1) * size))
    for number, region in enumerate(levels):
        top.shapes(layout.layer(number + 10, 0)).insert(region.merged())

    # outlines, taps and words
    # KLayout's built-in font has capitals only, so units are spelled out
    generator = db.TextGenerator.default_generator()
    line = letter / 8
    outline = db.Region(um_box(x1, y1, x2, y2)) - db.Region(um_box(x1 + line, y1 + line, x2 - line, y2 - line))
    for box in layout_data["macros"]:
        outer = db.Region(um_box(*box))
        outline += outer - outer.sized(-round(line * 1000 / 2))
    ink = outline.dup()
    for tap in layout_data["taps"]:
        if tap["net"] != net:
            continue
        left, bottom, right, upper = tap["box"]
        north = bottom > (y1 + y2) / 2
        middle = (left + right) / 2
        marker = um_box(middle - letter / 3, y2, middle + letter / 3, y2 + letter * 2 / 3) if north \
            else um_box(middle - letter / 3, y1 - letter * 2 / 3, middle + letter / 3, y1)
        ink.insert(marker)
        label_y = y2 + letter if north else y1 - 2 * letter
        ink += text(generator, f"{tap['milliamps']:.1f}", middle, label_y, letter, "middle")
    for number, words in enumerate(reversed(title)):
        ink += text(generator, words, x1, y2 + (3 + 1.6 * number) * letter, letter)

    bar_top = y1 - 3.2 * letter
    step = (x2 - x1) / 2 / len(COLOURS)
    for number in range(len(COLOURS)):
        top.shapes(layout.layer(number + 10, 0)).insert(
            um_box(x1 + number * step, bar_top - letter, x1 + (number + 1) * step, bar_top))
    bar_end = x1 + len(COLOURS) * step
    ink += text(generator, "0", x1, bar_top - 2.4 * letter, letter, "left")
    ink += text(generator, f"{1e3 * scale * worst:.2f}", bar_end, bar_top - 2.4 * letter, letter, "right")
    ink += text(generator, "MILLIVOLTS", bar_end + letter, bar_top - letter, letter, "left")
    top.shapes(layout.layer(1, 0)).insert(ink.merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour in [(1, "#000000")] + [(index + 10, value) for index, value in enumerate(COLOURS)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = db.DBox(x1 - letter, bar_top - 3 * letter, x2 + letter, y2 + (4.2 + 1.6 * (len(title) - 1)) * letter)
    height = round(width * frame.height() / frame.width())
    view.zoom_box(frame)
    view.save_image(str(path), width, height)
    return height


# a text chunk after the header says where the picture comes from
def tag_png(path, words):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise Failure(f"{path}: not a PNG")
    body = b"Comment\0" + words.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    Path(path).write_bytes(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description="static drop of each rail from sign-off's IR run, with a map")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.log from the sign-off IR check")
    parser.add_argument("--layout", required=True, help="die, memories and taps from scripts/current_density.py")
    parser.add_argument("--report", help="report.json of the sign-off run, for its IR verdict")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed current")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--pictures", help="folder for NET_drop.png")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    arguments = parser.parse_args()

    try:
        files = sorted(Path(arguments.ir).glob("*.voltage.csv"))
        if not files:
            raise Failure(f"no voltage files in {arguments.ir}")
        names = [path.name[:-len(".voltage.csv")] for path in files]
        logs = {name: read_log(Path(arguments.ir) / f"{name}.log") for name in names}
        supply = max(log["volts"] for log in logs.values())
        if supply <= 0:
            raise Failure(f"no supply voltage in the logs of {arguments.ir}")
        try:
            layout_data = json.loads(Path(arguments.layout).read_text())
            taps = {name: sum(tap["milliamps"] for tap in layout_data["taps"] if tap["net"] == name) for name in names}
        except (OSError, ValueError, KeyError, TypeError):
            raise Failure(f"{arguments.layout}: no layout with taps")
        if not all(taps.values()):
            raise Failure(f"{arguments.layout}: no tap current for {' '.join(name for name in names if not taps[name])}")
        source = "the IR outputs given"
        verdicts = {}
        if arguments.report:
            report, items = signoff_items(arguments.report)
            source = f"sign-off's output of {report.get('name')} (SIGNOFF {report.get('verdict')})"
            for name in names:
                if f"drop/{name}" not in items:
                    raise Failure(f"{arguments.report}: no IR item drop/{name}")
                verdicts[name] = items[f"drop/{name}"]
        rails = {name: read_voltages(path, logs[name]["volts"]) for name, path in zip(names, files)}
        for name in names:
            if max(rails[name])[0] <= 0:
                raise Failure(f"{name}: no drop at any terminal")
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("drop map: could not be made")
        return 1

    rows = []
    pictures = []
    for name in names:
        worst, x, y, instance = max(rails[name])
        milliamps = taps[name] / arguments.scale
        scaled = arguments.scale * worst
        print(f"{name}: {1e3 * worst:.3f} mV ({100 * worst / supply:.3f}% of {supply:g} V) at {instance} ({x:g}, {y:g}) "
              f"on {milliamps:.2f} mA; {1e3 * scaled:.3f} mV ({100 * scaled / supply:.3f}%) at {arguments.scale:g} times; "
              f"the log's worst {1e3 * logs[name]['worst']:.3g} mV, {len(rails[name])} terminals")
        verdict = "not read"
        if name in verdicts:
            verdict = f"{verdicts[name]['status']}, {verdicts[name]['text'].split(',')[0]}"
            print(f"{name}: sign-off's IR check drop/{name}: {verdicts[name]['status']}, {verdicts[name]['text']}")
        rows.append([name, f"{milliamps:.2f}", f"{1e3 * worst:.2f}", f"{100 * worst / supply:.3f}",
                     f"{1e3 * scaled:.2f}", f"{100 * scaled / supply:.3f}", f"({x:g}, {y:g})", verdict])
        if arguments.pictures:
            Path(arguments.pictures).mkdir(parents=True, exist_ok=True)
            path = Path(arguments.pictures) / f"{name}_drop.png"
            title = [f"{name} static drop at {arguments.scale:g} times the workload current",
                     f"worst {1e3 * scaled:.2f} millivolts, {100 * scaled / supply:.2f} percent of {supply:g} V",
                     f"tap currents in milliamperes at {arguments.scale:g} times"]
            height = draw(name, rails[name], worst, layout_data, arguments.scale, title, path, arguments.width)
            tag_png(path, f"made by scripts/drop_map.py (make power-report) from {source}")
            pictures.append(path)
            print(f"{name}: {path}, {arguments.width} x {height} pixels")

    if arguments.table:
        header = ["Rail", "Current (mA)", "Drop (mV)", "Drop (%)", f"At {arguments.scale:g} times (mV)",
                  f"At {arguments.scale:g} times (%)", "Worst at (um)", "Sign-off at the workload's current"]
        lines = [f".. generated by scripts/drop_map.py (make power-report) from {source}", "",
                 f".. csv-table:: Static drop at the workload's current and at {arguments.scale:g} times",
                 "   :header: " + ", ".join(f'"{name}"' for name in header), ""]
        lines.extend("   " + ", ".join(f'"{cell}"' if "," in cell else cell for cell in row) for row in rows)
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    print(f"drop map: {len(names)} rails, {len(pictures)} pictures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
