#!/usr/bin/env python3
"""Vt mix (count and area per threshold flavour) of netlists and layout databases."""

import argparse
import fnmatch
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import Fix, InputError  # noqa: E402
from scan_chains import read_netlist  # noqa: E402

FLAVOURS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return areas


PHYSICAL_KINDS = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}


def classify(master, kind, split=False):
    """Row of the table that a master belongs to; with split, taps, fill and decap stand apart."""
    if kind == "macro":
        return "SRAM macros"
    flavour = next((name for suffix, name in FLAVOURS if master.endswith("_ASAP7_75t" + suffix)), None)
    if flavour is None:
        return None
    physical = PHYSICAL.match(master)
    if physical:
        return f"{PHYSICAL_KINDS[physical.group(1)] if split else 'physical'}, {flavour}"
    return flavour


def stage_masters(path, areas, macros):
    """(master, count, area, kind) of every master in a netlist or a master list."""
    rows = []
    if path.endswith(".v"):
        counts = {}
        for master, name, pins in read_netlist(path, "cde_engine"):
            counts[master] = counts.get(master, 0) + 1
        for master, count in counts.items():
            rows.append((master, count, areas.get(master), "macro" if master in macros else "CORE"))
    else:
        with open(path) as handle:
            for line in handle:
                master, count, area, kind = line.split()
                rows.append((master, int(count), float(area), kind))
    return rows


def apart_masters(path, instances, pattern, used=None):
    """{master: count} of the instances whose names match pattern, from a netlist or from an instance list of
    cell_masters.tcl (INSTANCES_OUT) that goes with a master list. With used, a set of names, the second
    {master: count} holds those of them that are in it, and the names of used found there are taken out."""
    counts = {}
    used_counts = {}
    if path.endswith(".v"):
        names = ((name, master) for master, name, pins in read_netlist(path, "cde_engine"))
    else:
        with open(instances) as handle:
            names = [tuple(line.split()) for line in handle if line.strip()]
    for name, master in names:
        if fnmatch.fnmatchcase(name, pattern):
            if used is not None and name in used:
                used.discard(name)
                used_counts[master] = used_counts.get(master, 0) + 1
            else:
                counts[master] = counts.get(master, 0) + 1
    if used is None:
        return counts
    return counts, used_counts


def table_lines(title, rows, totals, share_heading):
    """A list-table of instances and area by class; shares of the RVT, LVT and SLVT rows' area."""
    logic_area = sum(totals[row][1] for row in ("RVT", "LVT", "SLVT"))
    text = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
            "   * - Class", "     - Instances", "     - Area (um2)", f"     - {share_heading}"]
    for row in rows:
        count, area = totals[row]
        share = f"{100 * area / logic_area:.1f}%" if row in ("RVT", "LVT", "SLVT") and logic_area else ""
        text += [f"   * - {row}", f"     - {count:,}", f"     - {area:,.1f}", f"     - {share}".rstrip()]
    text.append("")
    return text


def tables_of(lines):
    """The lines from the first stage's heading on, without the comment and the preamble."""
    first = next((index for index in range(len(lines) - 1)
                  if lines[index] and set(lines[index + 1]) == {"-"}), len(lines))
    return [line.rstrip() for line in lines[first:] if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+",
                        help="LABEL=FILE, a netlist (.v) or a master list from cell_masters.tcl")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF files for netlist areas")
    parser.add_argument("--macro", action="append", default=[], help="master name of a macro")
    parser.add_argument("--output", required=True, help="reStructuredText file")
    parser.add_argument("--split-physical", action="store_true", help="taps, fill and decap in rows of their own")
    parser.add_argument("--comment", default="", help="a reStructuredText comment above the title")
    parser.add_argument("--preamble", default="", help="a paragraph between the title and the first table")
    parser.add_argument("--against", help="a committed table that must give the same counts and areas")
    parser.add_argument("--apart", metavar="LABEL=PATTERN",
                        help="instances whose names match PATTERN in a table of their own, left out of the others")
    parser.add_argument("--instances", action="append", default=[], metavar="LABEL=FILE",
                        help="with --apart, the instance list of the master-list stage LABEL")
    parser.add_argument("--used", metavar="FIX",
                        help="with --apart, a metal-fix file: the apart instances that it names are used, and the "
                             "used and the unused ones stand in tables of their own")
    args = parser.parse_args()
    apart_label, apart_pattern = args.apart.split("=", 1) if args.apart else (None, None)
    instance_lists = dict(pair.split("=", 1) for pair in args.instances)
    if args.used and not args.apart:
        parser.error("--used needs --apart")
    used_names = set()
    if args.used:
        try:
            used_names = {name for name in Fix(args.used).instances if fnmatch.fnmatchcase(name, apart_pattern)}
        except InputError as error:
            print(f"FAIL vt mix: {error}")
            return 1
        if not used_names:
            print(f"FAIL vt mix: {args.used} names no instance that matches {apart_pattern}")
            return 1

    areas = lef_areas(args.lef)
    failures = []
    kinds = ["taps", "decap", "fill"] if args.split_physical else ["physical"]
    order = ["RVT", "LVT", "SLVT"] + [f"{kind}, {flavour}" for kind in kinds for flavour in ("RVT", "LVT", "SLVT")]
    order.append("SRAM macros")
    text = [f".. {args.comment}", ""] if args.comment else []
    text += ["Vt mix", "======", ""]
    if args.preamble:
        text += textwrap.wrap(args.preamble, 79, break_on_hyphens=False) + [""]
    for stage in args.stages:
        label, path = stage.split("=", 1)
        if not os.path.exists(path):
            failures.append(f"{label}: {path} is missing")
            continue
        totals = {row: [0, 0.0] for row in order}
        apart = {}
        used = {}
        if apart_pattern:
            if not path.endswith(".v") and label not in instance_lists:
                failures.append(f"{label}: no instance list (--instances) to find {apart_pattern} in")
                continue
            try:
                if args.used:
                    missing = set(used_names)
                    apart, used = apart_masters(path, instance_lists.get(label), apart_pattern, missing)
                    for name in sorted(missing):
                        failures.append(f"{label}: {name}, which {args.used} names, is not there")
                else:
                    apart = apart_masters(path, instance_lists.get(label), apart_pattern)
            except OSError as error:
                failures.append(f"{label}: {error}")
                continue
            if not apart:
                failures.append(f"{label}: no instance matches {apart_pattern}")
        apart_totals = {row: [0, 0.0] for row in order}
        used_totals = {row: [0, 0.0] for row in order}
        for master, count, area, kind in stage_masters(path, areas, args.macro):
            used_count = used.pop(master, 0)
            apart_count = apart.pop(master, 0) + used_count
            row = classify(master, kind, args.split_physical)
            if row is None:
                failures.append(f"{label}: {master} has no Vt flavour")
                continue
            if area is None:
                failures.append(f"{label}: no LEF gives the area of {master}")
                area = 0.0
            if "SLVT" in row:
                failures.append(f"{label}: {count} SLVT instances of {master}")
            if apart_pattern:
                if apart_count > count:
                    failures.append(f"{label}: {apart_count} instances of {master} match {apart_pattern}, "
                                    f"of {count} in all")
                apart_totals[row][0] += apart_count - used_count
                apart_totals[row][1] += (apart_count - used_count) * area
                used_totals[row][0] += used_count
                used_totals[row][1] += used_count * area
                count -= apart_count
            totals[row][0] += count
            totals[row][1] += count * area
        for master in list(apart) + list(used):
            failures.append(f"{label}: {master} of the instance list is not in {path}")
        title = f"{label} ({os.path.basename(path)})"
        text += table_lines(title, order, totals, "Share of logic area")
        print(f"{label}: " + ", ".join(f"{row} {totals[row][0]} ({totals[row][1]:.1f} um2)" for row in order))
        groups = [(apart_label, apart_totals)]
        if args.used:
            groups = [(f"used {apart_label}", used_totals), (f"unused {apart_label}", apart_totals)]
        for group, group_totals in groups if apart_pattern else []:
            rows = [row for row in order if row in ("RVT", "LVT", "SLVT") or group_totals[row][0]]
            text += table_lines(f"{label}, {group} ({os.path.basename(path)})", rows, group_totals,
                                "Share of area")
            print(f"{label}, {group}: " +
                  ", ".join(f"{row} {group_totals[row][0]} ({group_totals[row][1]:.1f} um2)" for row in rows))

    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    if args.against:
        try:
            with open(args.against) as handle:
                committed = handle.read().split("\n")
        except OSError as error:
            committed = None
            failures.append(f"{args.against}: {error}")
        if committed is not None and tables_of(committed) != tables_of(text):
            failures.append(f"{args.against} differs from these tables; make handoff-tables writes it again")
        elif committed is not None:
            print(f"vt mix: {args.against} gives the same counts and areas")
    for failure in failures:
        print(f"FAIL vt mix: {failure}")
    if failures:
        return 1
    print(f"vt mix: no SLVT cell in {len(args.stages)} stages, table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
