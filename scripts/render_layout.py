#!/usr/bin/env python3
"""Render a GDS to a PNG picture for the README and the run records."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="8/0,10/0,30/0,50/0,67/0,126/0,134/0",
                        help="layer/datatype pairs to show (Metal1 to TopMetal1 by default)")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    if layout.top_cell() is None:
        print(f"render_layout: no top cell in {arguments.gds}", file=sys.stderr)
        return 2

    # only the named layers, each as a filled pattern
    shown = set(arguments.layers.split(","))
    colours = ["#1f77b4", "#2ca02c", "#d62728", "#9467bd", "#ff7f0e", "#8c564b", "#17becf"]
    properties = view.begin_layers()
    count = 0
    while not properties.at_end():
        node = properties.current()
        key = f"{node.source_layer}/{node.source_datatype}"
        node.visible = key in shown
        if node.visible:
            colour = int(colours[count % len(colours)][1:], 16)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 1
            count += 1
        view.set_layer_properties(properties, node)
        properties.next()
    if not count:
        print("render_layout: none of the named layers is in the layout", file=sys.stderr)
        return 2

    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = int(arguments.width * box.height() / max(box.width(), 1))
    view.save_image(arguments.png, arguments.width, height)
    print(f"render_layout: {arguments.png}, {arguments.width} x {height} pixels, {count} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
