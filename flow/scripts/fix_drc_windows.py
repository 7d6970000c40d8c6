#!/usr/bin/env python3
"""Which wires of a metal fix lie in the windows that sign-off's DRC ran on.

    fix_drc_windows.py START_DEF FIXED_DEF DRC_DIR [--output FILE]

A net counts as the fix's where its routing differs between the two DEFs. A
window is the box of the cell layers in one windowN.gds of DRC_DIR (the
kit's cell layers are cut at the window's edge, while long wires are kept
whole). Prints, for each of the fix's nets, its routed length and the part
of it inside checked windows."""

import argparse
import glob
import re
import sys

import klayout.db as db

# FEOL and M1 layers of the ASAP7 GDS map, cut at the window's edge
CELL_LAYERS = [(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0), (17, 0), (18, 0), (19, 0)]


def routed_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL fix_drc_windows: no NETS section in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for statement in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if match:
            nets[match.group(1)] = statement
    return nets, units


def segments(statement, units):
    """Straight wire pieces of a routed net as (layer, x1, y1, x2, y2) in um."""
    pieces = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", statement):
        layer = match.group(1)
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
        x = y = None
        coordinates = []
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            coordinates.append((x / units, y / units))
        for first, second in zip(coordinates, coordinates[1:]):
            pieces.append((layer, *first, *second))
    return pieces


def window_boxes(drc_dir):
    boxes = []
    for path in sorted(glob.glob(f"{drc_dir}/window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        region = db.Region()
        for layer, datatype in CELL_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        sys.exit(f"FAIL fix_drc_windows: no window with cell layers in {drc_dir}")
    return boxes


def inside_length(piece, boxes):
    _, x1, y1, x2, y2 = piece
    length = abs(x2 - x1) + abs(y2 - y1)
    if length == 0:
        return 0.0, 0.0
    covered = []
    for left, bottom, right, top in boxes:
        if x1 == x2:
            if left <= x1 <= right:
                low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
                if high > low:
                    covered.append((low, high))
        else:
            if bottom <= y1 <= top:
                low, high = max(min(x1, x2), left), min(max(x1, x2), right)
                if high > low:
                    covered.append((low, high))
    covered.sort()
    total = 0.0
    reach = None
    for low, high in covered:
        if reach is None or low > reach:
            total += high - low
            reach = high
        elif high > reach:
            total += high - reach
            reach = high
    return length, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start_def")
    parser.add_argument("fixed_def")
    parser.add_argument("drc_dir")
    parser.add_argument("--output")
    args = parser.parse_args()
    start, _ = routed_nets(args.start_def)
    fixed, units = routed_nets(args.fixed_def)
    changed = sorted(name for name in fixed if start.get(name) != fixed[name])
    if not changed:
        sys.exit("FAIL fix_drc_windows: the two DEFs route every net alike")
    boxes = window_boxes(args.drc_dir)
    lines = [f"{len(boxes)} DRC windows in {args.drc_dir}; {len(changed)} nets routed differently from {args.start_def}",
             f"{'net':32} {'length':>9} {'in windows':>11}"]
    whole = checked = 0.0
    for name in changed:
        length = inside = 0.0
        for piece in segments(fixed[name], units):
            piece_length, piece_inside = inside_length(piece, boxes)
            length += piece_length
            inside += piece_inside
        if length == 0:
            sys.exit(f"FAIL fix_drc_windows: no wire read for {name}")
        whole += length
        checked += inside
        lines.append(f"{name:32} {length:7.1f} um {inside:8.1f} um")
    lines.append(f"fix_drc_windows: {checked:.1f} of {whole:.1f} um of the fix's wires lie in checked windows")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
