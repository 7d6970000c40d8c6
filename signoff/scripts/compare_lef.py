#!/usr/bin/env python3
"""An abstract LEF against the LEF of an earlier release: size, and the edge, order and offset of every signal pin.
Fails if a pin is missing or stands on another edge or in another order, and with --exact also if the size or any
pin's layer or rectangle differs."""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import ViewError, edge_of, read_lef_macro  # noqa: E402

EDGES = ["west", "south", "east", "north"]


def read_pins(path):
    """Macro size in um, {pin: (edge, offset in um)} of the signal pins, and {pin: (layer, rectangle in um)}."""
    with open(path) as handle:
        found = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", handle.read(), re.M)
    if not found:
        raise ViewError(f"{path}: no DATABASE MICRONS")
    units = int(found.group(1))
    macro = read_lef_macro(path, units)
    if macro["size"] is None:
        raise ViewError(f"{path}: no SIZE")
    width, height = macro["size"]
    die = (0, 0, width, height)
    pins = {}
    shapes = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ViewError(f"{path}: pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise ViewError(f"{path}: pin {name} lies on no single edge")
        centre = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        pins[name] = (edge, centre / units)
        shapes[name] = (layer, tuple(value / units for value in box))
    if not pins:
        raise ViewError(f"{path}: no signal pins")
    return (width / units, height / units), pins, shapes


def rectangle(box):
    return " ".join(f"{value:.3f}" for value in box)


def order(pins, edge):
    return [name for name, place in sorted(pins.items(), key=lambda item: (item[1][1], item[0]))
            if place[0] == edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True, help="the LEF of the earlier release")
    parser.add_argument("--name", default="this LEF", help="name of the new LEF in the report")
    parser.add_argument("--reference-name", default="the reference", help="name of the earlier LEF in the report")
    parser.add_argument("--output", required=True, help="the report to write")
    parser.add_argument("--exact", action="store_true",
                        help="also fail on another size, or on a pin with another layer or rectangle")
    args = parser.parse_args()

    try:
        new_size, new, new_shapes = read_pins(args.lef)
        old_size, old, old_shapes = read_pins(args.reference)
    except (OSError, ViewError) as error:
        print(f"FAIL lef compare: {error}")
        return 1

    failures = []
    for name in sorted(set(old) - set(new)):
        failures.append(f"pin {name} of {args.reference_name} is missing")
    for name in sorted(set(new) - set(old)):
        failures.append(f"pin {name} is not a pin of {args.reference_name}")
    common = sorted(set(old) & set(new))
    for name in common:
        if old[name][0] != new[name][0]:
            failures.append(f"pin {name} moved from the {old[name][0]} edge to the {new[name][0]} edge")

    lines = [f"Abstract {args.lef} ({args.name}) against {args.reference} ({args.reference_name})", ""]
    old_area = old_size[0] * old_size[1]
    new_area = new_size[0] * new_size[1]
    lines += [f"{'':18}{'width um':>10}{'height um':>11}{'area um2':>11}",
              f"{args.reference_name:18}{old_size[0]:10.3f}{old_size[1]:11.3f}{old_area:11.0f}",
              f"{args.name:18}{new_size[0]:10.3f}{new_size[1]:11.3f}{new_area:11.0f}",
              f"{'change':18}{new_size[0] - old_size[0]:+10.3f}{new_size[1] - old_size[1]:+11.3f}"
              f"{new_area - old_area:+11.0f}", ""]

    # Edges and order, and the offset change of each pin
    lines.append(f"{'edge':8}{'pins':>6}  {'order':6}{'max |change| um':>17}{'median |change| um':>20}"
                 f"{'mean change um':>16}")
    all_changes = []
    for edge in EDGES:
        old_order = order(old, edge)
        new_order = order(new, edge)
        if not old_order and not new_order:
            continue
        same = old_order == new_order
        if not same:
            moved = [name for index, name in enumerate(new_order)
                     if index >= len(old_order) or old_order[index] != name]
            failures.append(f"the {edge} edge has another pin order, first at {', '.join(moved[:4])}")
        changes = [new[name][1] - old[name][1] for name in new_order if name in old and old[name][0] == edge]
        all_changes += changes
        magnitudes = [abs(change) for change in changes] or [0.0]
        lines.append(f"{edge:8}{len(new_order):6}  {'same' if same else 'DIFFER':6}{max(magnitudes):17.3f}"
                     f"{statistics.median(magnitudes):20.3f}{statistics.mean(changes or [0.0]):+16.3f}")
    magnitudes = [abs(change) for change in all_changes] or [0.0]
    lines += ["", f"all pins: {len(new)}, offset change max {max(magnitudes):.3f} um, "
              f"median {statistics.median(magnitudes):.3f} um", ""]

    lines.append(f"{'pin':24}{'edge':8}{'offset before um':>18}{'offset now um':>15}{'change um':>11}")
    for name in sorted(common, key=lambda pin: (EDGES.index(new[pin][0]), new[pin][1], pin)):
        lines.append(f"{name:24}{new[name][0]:8}{old[name][1]:18.3f}{new[name][1]:15.3f}"
                     f"{new[name][1] - old[name][1]:+11.3f}")

    # Layer and rectangle of each pin, to the nanometre
    def nm(values):
        return tuple(round(value * 1000) for value in values)

    resized = args.exact and nm(new_size) != nm(old_size)
    reshaped = []
    if args.exact:
        if resized:
            failures.append(f"the size is {new_size[0]:.3f} x {new_size[1]:.3f} um, not {old_size[0]:.3f} x "
                            f"{old_size[1]:.3f} um as in {args.reference_name}")
        for name in common:
            old_layer, old_box = old_shapes[name]
            new_layer, new_box = new_shapes[name]
            if new_layer != old_layer:
                failures.append(f"pin {name} is on {new_layer}, on {old_layer} in {args.reference_name}")
            if nm(new_box) != nm(old_box):
                failures.append(f"pin {name} is at ({rectangle(new_box)}), at ({rectangle(old_box)}) in "
                                f"{args.reference_name}")
            if new_layer != old_layer or nm(new_box) != nm(old_box):
                reshaped.append(name)
        lines += ["", f"pins on another layer or at another rectangle than in {args.reference_name}: {len(reshaped)}"]
        lines += [f"{name:24}{old_shapes[name][0]:4} ({rectangle(old_shapes[name][1])})  now "
                  f"{new_shapes[name][0]:4} ({rectangle(new_shapes[name][1])})" for name in reshaped]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'FAIL' if resized else 'ok  '} size {new_size[0]:.3f} x {new_size[1]:.3f} um against "
          f"{old_size[0]:.3f} x {old_size[1]:.3f} um of {args.reference_name}")
    print(f"ok   offset change of {len(common)} pins: max {max(magnitudes):.3f} um, "
          f"median {statistics.median(magnitudes):.3f} um")
    if args.exact:
        print(f"{'FAIL' if reshaped else 'ok  '} layer and rectangle as in {args.reference_name}: "
              f"{len(common) - len(reshaped)} of {len(common)} pins")
    for failure in failures:
        print(f"FAIL lef compare: {failure}")
    if failures:
        return 1
    if args.exact:
        print(f"compare_lef: {args.lef} has the size of {args.reference}, and each pin the same layer and "
              f"rectangle ({args.output})")
        return 0
    print(f"compare_lef: every pin of {args.lef} stands on the edge and in the order of {args.reference} "
          f"({args.output})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
