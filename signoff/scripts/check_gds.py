#!/usr/bin/env python3
"""The hand-off GDS: one top cell over the die, the SRAMs under the kit's macro name, and no SLVT cell."""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_views import ViewError, read_def  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--top", default="cde_engine")
    parser.add_argument("--macro", default="fakeram7_2048x39")
    parser.add_argument("--macros", type=int, required=True, help="instances of the macro")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        die, units, _ = read_def(args.def_file)
    except (OSError, ViewError) as error:
        print(f"FAIL gds: {error}")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL gds: KLayout cannot read {args.gds}: {error}")
        return 1

    # One top cell, named as the block, whose extent is the die
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is not None:
        box = top.dbbox()
        wanted = kdb.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
        # Both are on the GDS grid once in microns, so they must be equal to a grid step.
        step = layout.dbu
        if any(abs(a - b) > step / 2 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                      (wanted.left, wanted.bottom, wanted.right, wanted.top))):
            failures.append(f"{args.top} spans {box}, the die is {wanted}")
        else:
            notes.append(f"one top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, the die of the DEF")

        # SRAMs by the kit's name, placed in the top cell itself
        macro = layout.cell(args.macro)
        placed = 0
        if macro is not None:
            placed = sum(instance.cell_inst.size() for instance in top.each_inst()
                         if instance.cell_index == macro.cell_index())
        if placed != args.macros:
            failures.append(f"{placed} instances of {args.macro} in {args.top}, expected {args.macros}")
        else:
            state = "empty, as the kit gives the SRAM no layout" if macro.is_empty() else "with its layout"
            notes.append(f"{placed} instances of {args.macro} ({state})")

    # No SLVT cell anywhere in the hierarchy
    slvt = sorted(cell.name for cell in layout.each_cell() if cell.name.endswith(SLVT_SUFFIX))
    if slvt:
        failures.append(f"{len(slvt)} SLVT cells: {', '.join(slvt[:6])}")
    else:
        notes.append(f"no SLVT cell among {layout.cells()} cells")

    for note in notes:
        print(f"ok   {note}")
    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        return 1
    print(f"check_gds: {args.gds} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
