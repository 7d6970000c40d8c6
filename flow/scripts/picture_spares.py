#!/usr/bin/env python3
"""Placement picture of a DEF with its spare cells marked: macros, logic cells and spares in three colours.

    picture_spares.py DEF PNG --lef LEF.. [--pattern spare_] [--width 900]

Drawn with KLayout's layout view from the DEF's components and the LEFs' cell sizes."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def components(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = []
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return [value / units for value in die], placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default="spare_")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    die, placed = components(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "logic", "spare"], 1)}
    top.shapes(layers["die"]).insert(kdb.DBox(die[0], die[1], die[2], die[3]))
    marked = 0
    for name, master, x, y, orient in placed:
        if master not in sizes:
            sys.exit(f"picture_spares.py: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.startswith("fakeram"):
            kind = "macro"
        elif name.startswith(args.pattern):
            kind = "spare"
            marked += 1
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + width, y + height))
    if marked == 0:
        sys.exit(f"picture_spares.py: no instance starts with {args.pattern}")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    for kind, colour, pattern in [("die", 0x000000, 1), ("macro", 0xb0c4de, 0), ("logic", 0x909090, 0),
                                  ("spare", 0xd00000, 0)]:
        properties = klay.LayerProperties()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.source_layer = list(layers).index(kind) + 1
        properties.source_datatype = 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.png, args.width, height)
    print(f"picture_spares.py: {marked} spare cells marked in {args.png}")


if __name__ == "__main__":
    main()
