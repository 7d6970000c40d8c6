#!/usr/bin/env python3
"""Table of path slacks from the logs of flow/scripts/revision1_paths.tcl, one column a log.

Usage: paths_table.py --output FILE HEADING=LOG ... (every log must list the same paths)."""
import argparse
import re
import sys

LINE = re.compile(r"^Path (.+): slack (-?[\d.]+) ps from (\S+) to (\S+)$")


def read_log(path):
    rows = {}
    done = False
    for line in open(path):
        match = LINE.match(line.strip())
        if match:
            rows[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
        elif line.startswith("revision1_paths: ok"):
            done = True
    if not done or not rows:
        sys.exit("paths_table: %s is not a finished run of revision1_paths.tcl" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("columns", nargs="+", metavar="HEADING=LOG")
    args = parser.parse_args()

    columns = []
    for column in args.columns:
        heading, _, path = column.partition("=")
        if not path:
            sys.exit("paths_table: %s is not HEADING=LOG" % column)
        columns.append((heading, read_log(path)))
    labels = list(columns[0][1])
    for heading, rows in columns:
        if list(rows) != labels:
            sys.exit("paths_table: the %s log lists other paths" % heading)

    width = max(len(label) for label in labels)
    lines = ["%-*s  %s" % (width, "Path", "  ".join("%16s" % heading for heading, _ in columns))]
    for label in labels:
        slacks = "  ".join("%13.1f ps" % rows[label][0] for _, rows in columns)
        lines.append("%-*s  %s" % (width, label, slacks))
    lines.append("")
    lines.append("Start and end of each path, by column:")
    for label in labels:
        ends = sorted({"%s to %s" % rows[label][1:] for _, rows in columns})
        lines.append("  %s: %s" % (label, "; ".join(ends)))
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
