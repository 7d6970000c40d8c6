#!/usr/bin/env python3
"""Placement picture of a DEF with its spare cells marked: macros, logic cells and spares in three colours.

    picture_spares.py DEF PNG --lef LEF.. [--pattern spare_] [--width 900] [--used FIX --start START_DEF]

Drawn with KLayout's layout view from the DEF's components and the LEFs' cell sizes. With --used and
--start, the spares that a fix file names and the wires of the nets that the fix routed again (those
that differ from START_DEF) are drawn in a fourth colour."""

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


def fix_instances(path):
    names = set()
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if len(words) >= 3 and words[0] in ("connect", "disconnect"):
            names.add(words[1])
    if not names:
        sys.exit(f"picture_spares.py: {path} names no instance")
    return names


def routed_nets(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for statement in section.split(";"):
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if match:
            nets[match.group(1)] = statement
    return nets, units


def wire_boxes(statement, units, half_width=0.4):
    boxes = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+M\d+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", statement):
        x = y = None
        points = []
        for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(1)):
            x = x if px == "*" else int(px) / units
            y = y if py == "*" else int(py) / units
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append(kdb.DBox(min(x1, x2) - half_width, min(y1, y2) - half_width,
                                  max(x1, x2) + half_width, max(y1, y2) + half_width))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", default="spare_")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--used", help="fix file whose spares are drawn apart")
    parser.add_argument("--start", help="with --used, the DEF before the fix, for the wires that it routed again")
    args = parser.parse_args()
    if bool(args.used) != bool(args.start):
        parser.error("--used and --start go together")
    used = fix_instances(args.used) if args.used else set()

    sizes = cell_sizes(args.lef)
    die, placed = components(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "logic", "spare", "fix"], 1)}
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
        elif name in used:
            kind = "fix"
        elif name.startswith(args.pattern):
            kind = "spare"
            marked += 1
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + width, y + height))
    if marked == 0:
        sys.exit(f"picture_spares.py: no instance starts with {args.pattern}")
    rerouted = 0
    if args.start:
        before, _ = routed_nets(args.start)
        after, units = routed_nets(args.def_file)
        for net, statement in after.items():
            if before.get(net) != statement:
                rerouted += 1
                for box in wire_boxes(statement, units):
                    top.shapes(layers["fix"]).insert(box)
        if rerouted == 0:
            sys.exit(f"picture_spares.py: no net of {args.def_file} differs from {args.start}")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    for kind, colour, pattern in [("die", 0x000000, 1), ("macro", 0xb0c4de, 0), ("logic", 0x909090, 0),
                                  ("spare", 0xd00000, 0), ("fix", 0x0050ff, 0)]:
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
    fixed = f", {len(used)} cells and {rerouted} rerouted nets of the fix" if used else ""
    print(f"picture_spares.py: {marked} spare cells marked{fixed} in {args.png}")


if __name__ == "__main__":
    main()
