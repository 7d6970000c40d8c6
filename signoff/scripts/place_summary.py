#!/usr/bin/env python3
"""Placed instances against the size target, and utilization by region, from the placement reports."""

import argparse
import re
import sys

# The plan's size after trial synthesis at ROTATORS = 1; "about 70,000" is read
# as within 10% either way
TARGET = 70000
MARGIN = 0.10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="log of report_place.tcl on the placed design")
    parser.add_argument("--floorplan", required=True, help="log of check_floorplan.tcl on the placed design")
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", type=int, default=TARGET, help="planned placed instances")
    args = parser.parse_args()

    failures = []
    lines = []
    with open(args.report) as handle:
        counts = re.findall(r"^Placed instances: (\d+) \((\d+) without (\d+) taps\)", handle.read(), re.M)
    if len(counts) != 1:
        failures.append(f"{args.report} gives {len(counts)} placed instance counts, not 1")
    else:
        placed, logic, taps = (int(value) for value in counts[0])
        target = args.target
        low = round(target * (1 - MARGIN))
        high = round(target * (1 + MARGIN))
        lines.append(f"placed instances {placed:,} ({logic:,} and {taps:,} taps), "
                     f"target about {target:,} ({low:,} to {high:,}), {100 * placed / target:.0f}% of it")
        if placed > high:
            failures.append(f"{placed:,} placed instances, over {high:,}")
        if placed < low:
            failures.append(f"{placed:,} placed instances, under {low:,}")

    with open(args.floorplan) as handle:
        regions = [line.rstrip() for line in handle if re.match(r"^(ok  |FAIL) .*utilization", line)]
    if not regions:
        failures.append(f"{args.floorplan} gives no utilization by region")
    for line in regions:
        lines.append(line[5:].strip())
        if line.startswith("FAIL"):
            failures.append(line[5:].strip())

    lines += [f"FAIL place summary: {failure}" for failure in failures]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
