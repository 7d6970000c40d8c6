#!/usr/bin/env python3
"""The abstract LEF against the final DEF, the frozen outline and the supply straps of the integration notes."""

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import ViewError, edge_of, read_def, read_lef_macro  # noqa: E402


def region(boxes):
    shapes = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        shapes.insert(kdb.Box(x0, y0, x1, y1))
    shapes.merge()
    return shapes


def layer_spacings(tech_lef):
    """Minimum spacing of each routing layer, in microns, from the technology LEF."""
    spacings = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        found = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if "TYPE ROUTING" in body and found:
            spacings[name] = float(found.group(1))
    return spacings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, required=True, help="die margin around the core on each side, um")
    parser.add_argument("--strap-layer", default="M9")
    parser.add_argument("--strap-pitch", type=float, required=True, help="pitch of each supply's straps, um")
    parser.add_argument("--covered", nargs="+", default=[f"M{level}" for level in range(1, 10)],
                        help="layers that obstructions or pins must cover over the whole die")
    parser.add_argument("--notch", type=float, default=1.0,
                        help="largest distance from a pin at which a layer may be left open, um")
    args = parser.parse_args()

    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    try:
        die, units, def_pins = read_def(args.def_file)
        macro = read_lef_macro(args.lef, units)
    except (OSError, ViewError) as error:
        print(f"FAIL lef: {error}")
        return 1
    spacings = layer_spacings(args.tech_lef)
    left, bottom, right, top = die

    def um(value):
        return value / units

    # Outline
    if macro["name"] != "cde_engine" or macro["class"] != "BLOCK":
        fail(f"macro {macro['name']} of class {macro['class']}, expected cde_engine of class BLOCK")
    if (left, bottom) != (0, 0) or macro["origin"] != (0, 0):
        fail(f"die origin ({um(left)}, {um(bottom)}) and macro origin {macro['origin']} must both be 0 0")
    die_size = (right - left, top - bottom)
    if macro["size"] != die_size:
        fail(f"macro size {um(macro['size'][0])} x {um(macro['size'][1])} um is not the DEF's die "
             f"{um(die_size[0])} x {um(die_size[1])} um")
    frozen = [size + 2 * args.margin for size in args.frozen_core]
    # The frozen figures are given to 0.01 um.
    if any(abs(um(actual) - wanted) > 0.005 for actual, wanted in zip(die_size, frozen)):
        fail(f"die {um(die_size[0])} x {um(die_size[1])} um is not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    if not failures:
        notes.append(f"size {um(macro['size'][0]):.3f} x {um(macro['size'][1]):.3f} um, "
                     f"frozen die {frozen[0]:.2f} x {frozen[1]:.2f} um")

    # Signal pins: name, direction, layer, shape and edge as in the DEF
    lef_pins = macro["pins"]
    before = len(failures)
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {}
    for name, pin in sorted(signals.items()):
        other = lef_pins.get(name)
        if other is None:
            fail(f"pin {name} of the DEF is missing from the LEF")
            continue
        if other["direction"] != pin["direction"]:
            fail(f"pin {name} is {other['direction']} in the LEF and {pin['direction']} in the DEF")
        if sorted(other["shapes"]) != sorted(pin["shapes"]):
            fail(f"pin {name}: LEF shapes {other['shapes']} differ from the DEF's {pin['shapes']}")
        sides = {edge_of(box, die) for layer, box in pin["shapes"]}
        if len(sides) != 1 or None in sides:
            fail(f"pin {name} does not lie on one die edge ({sides})")
            continue
        side = sides.pop()
        edges[side] = edges.get(side, 0) + 1
    for name, pin in lef_pins.items():
        if pin["use"] not in ("POWER", "GROUND") and name not in signals:
            fail(f"pin {name} of the LEF is not a signal pin of the DEF")
    if len(failures) == before:
        notes.append(f"{len(signals)} signal pins as in the DEF: "
                     + ", ".join(f"{count} {side}" for side, count in sorted(edges.items())))

    # Supply pins on the straps, at the stated pitch
    pitch = round(args.strap_pitch * units)
    all_centres = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            fail(f"no {name} pin of use {use} in the LEF")
            continue
        straps = sorted(box for layer, box in pin["shapes"] if layer == args.strap_layer)
        def_straps = sorted(box for layer, box in def_pins.get(name, {"shapes": []})["shapes"]
                            if layer == args.strap_layer)
        if not straps:
            fail(f"{name} has no pin shape on {args.strap_layer}")
            continue
        before = len(failures)
        if straps != def_straps:
            fail(f"{name}: the LEF's {len(straps)} {args.strap_layer} straps differ from the DEF's {len(def_straps)}")
        widths = {box[2] - box[0] for box in straps}
        centres = [(box[0] + box[2]) // 2 for box in straps]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if steps != {pitch}:
            fail(f"{name}: {args.strap_layer} straps stand at {sorted(um(step) for step in steps)} um, "
                 f"not at the {args.strap_pitch} um pitch")
        all_centres += centres
        core_bottom = bottom + round(args.margin * units)
        core_top = top - round(args.margin * units)
        short = [box for box in straps if box[1] > core_bottom or box[3] < core_top]
        if short:
            fail(f"{name}: {len(short)} straps do not span the core's height")
        if len(failures) == before:
            notes.append(f"{name}: {len(straps)} {args.strap_layer} straps {um(max(widths)):.2f} um wide, "
                         f"every {args.strap_pitch} um, x = {um(centres[0]):.2f} to {um(centres[-1]):.2f} um")

    if all_centres and (min(all_centres) - left > pitch or right - max(all_centres) > pitch):
        fail("the supply straps leave more than one pitch open at the die's west or east edge")

    # Obstructions cover every listed layer over the die, except within a
    # notch of a pin on that layer, and keep the minimum spacing off each pin.
    die_region = region([die])
    before = len(failures)
    for layer in args.covered:
        blocked = region(macro["obstructions"].get(layer, []))
        pins_here = [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        notch = round(args.notch * units)
        open_area = die_region - blocked - region(pins_here).sized(notch)
        if not open_area.is_empty():
            box = open_area.bbox()
            fail(f"{layer}: {um(open_area.area() / units):.3f} um2 of the die is neither obstructed nor within "
                 f"{args.notch} um of a pin, within ({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)})")
        if not (blocked - die_region).is_empty():
            fail(f"{layer}: obstructions reach outside the die")
    for name, pin in sorted(lef_pins.items()):
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["shapes"]:
            spacing = 0 if supply else round(spacings.get(layer, 0.0) * units)
            if not supply and layer not in spacings:
                fail(f"pin {name}: no spacing for {layer} in {args.tech_lef}")
            around = region([box]).sized(spacing)
            overlap = around & region(macro["obstructions"].get(layer, []))
            if not overlap.is_empty():
                fail(f"pin {name} on {layer} is covered by an obstruction within {um(spacing)} um")
                break
    if len(failures) == before:
        notes.append(f"obstructions cover {', '.join(args.covered)} over the die, open only within "
                     f"{args.notch} um of pins, and keep each layer's spacing off every pin")

    for note in notes:
        print(f"ok   {note}")
    for failure in failures:
        print(f"FAIL lef: {failure}")
    if failures:
        return 1
    print(f"check_lef: {args.lef} matches {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
