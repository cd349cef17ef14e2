#!/usr/bin/env python3

import argparse
import os
import re
from collections import Counter

from klayout import db, lay

BANDS = [  # lowest overflow in a tile, color
    (1, 0xffe066),
    (2, 0xffa94d),
    (3, 0xf03e3e),
    (6, 0x862e9c),
]


def read_report(path):
    pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as report:
        return [(int(match[0]), *map(float, match[1:])) for match in pattern.findall(report.read())]


def read_block_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, float(x) / units, float(y) / units, width, height))
    return die, blocks


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    views = os.path.join(root, "build", "pnr", "{0}", "views", "{0}.lef")
    parser = argparse.ArgumentParser(description="Draw a global routing congestion report over the top's floorplan.")
    parser.add_argument("report")
    parser.add_argument("png_file")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "pnr", "wismar_ce", "final.def"))
    parser.add_argument("--lef", action="append", default=[views.format(name) for name in ("ce_segment", "ce_tracker")])
    parser.add_argument("--tile", type=float, default=2.28, help="tile edge in um over which overflow is summed")
    parser.add_argument("--size", type=int, default=1600, help="pixels along the longer side")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    gcells = read_report(args.report)
    die, blocks = read_def(args.def_file, read_block_sizes(args.lef))

    # SUM OVERFLOW PER TILE
    tiles = Counter()
    for overflow, x0, y0, x1, y1 in gcells:
        tiles[int((x0 + x1) / 2 // args.tile), int((y0 + y1) / 2 // args.tile)] += overflow

    # BUILD THE PICTURE AS A LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    die_layer = layout.layer(db.LayerInfo(1, 0, "DIE"))
    block_layer = layout.layer(db.LayerInfo(2, 0, "BLOCK"))
    label_layer = layout.layer(db.LayerInfo(3, 0, "LABEL"))
    band_layers = [layout.layer(db.LayerInfo(10 + index, 0, f"BAND{index}")) for index in range(len(BANDS))]

    top.shapes(die_layer).insert(db.DBox(*die))
    for name, x, y, width, height in blocks:
        top.shapes(block_layer).insert(db.DBox(x, y, x + width, y + height))
        top.shapes(label_layer).insert(db.DText(name, db.DTrans(x + width / 2, y + height / 2)))
    for (column, row), overflow in tiles.items():
        band = max(index for index, (lowest, _) in enumerate(BANDS) if overflow >= lowest)
        box = db.DBox(column * args.tile, row * args.tile, (column + 1) * args.tile, (row + 1) * args.tile)
        top.shapes(band_layers[band]).insert(box)

    # LEGEND ABOVE THE DIE
    total = sum(overflow for overflow, *_ in gcells)
    title = f"{args.title}  {total} tracks over capacity on {len(gcells)} gcells, summed per {args.tile} um tile"
    top.shapes(label_layer).insert(db.DText(title.strip(), db.DTrans(die[0] + 2, die[3] + 5)))
    for index, (lowest, _) in enumerate(BANDS):
        x = die[2] - 120 + 30 * index
        top.shapes(band_layers[index]).insert(db.DBox(x, die[3] + 3, x + 5, die[3] + 8))
        top.shapes(label_layer).insert(db.DText(f"{lowest}+", db.DTrans(x + 7, die[3] + 5)))

    # DRAW
    styles = {die_layer: (0x000000, 1), block_layer: (0x74a9cf, 1), label_layer: (0x000000, 1)}
    styles.update({layer: (color, 0) for layer, (_, color) in zip(band_layers, BANDS)})
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "6")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        color, pattern = styles[props.layer_index()]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        props.width = 1
        view.set_layer_properties(node, props)
        node.next()

    view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 12))
    width = args.size
    height = round(width * (die[3] - die[1] + 16) / (die[2] - die[0] + 8))
    view.save_image(args.png_file, width, height)
    print(f"congestion_map: wrote {args.png_file} ({width} x {height}), {total} tracks on {len(gcells)} gcells")


if __name__ == "__main__":
    main()
