#!/usr/bin/env python3
"""A block's Liberty model against the log of the session that wrote it: only the given corner's libraries
read, and the model's nominal voltage and temperature those of that corner."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the session that wrote the model")
    parser.add_argument("model", help="the Liberty model")
    parser.add_argument("--libs", nargs="+", required=True, help="the Liberty files of the corner, macros included")
    parser.add_argument("--voltage", type=float, required=True, help="V")
    parser.add_argument("--temperature", type=float, required=True, help="C")
    args = parser.parse_args()

    failures = []
    try:
        log = open(args.log).read()
        model = open(args.model).read()
    except OSError as error:
        print(f"FAIL liberty session: {error}")
        return 1

    # The layout tool echoes each file that it reads
    read = re.findall(r"^read (\S+\.lib)\b", log, re.M)
    wanted = {os.path.realpath(path) for path in args.libs}
    seen = {os.path.realpath(path) for path in read}
    if not read:
        failures.append(f"{args.log} shows no Liberty file read")
    for path in sorted(seen - wanted):
        failures.append(f"{args.log} reads {path}, which is not a library of the corner")
    for path in sorted(wanted - seen):
        failures.append(f"{args.log} does not read {path}")
    if len(read) != len(seen):
        failures.append(f"{args.log} reads {len(read) - len(seen)} Liberty files more than once")

    for name, wanted_value, unit in (("nom_voltage", args.voltage, "V"), ("nom_temperature", args.temperature, "C")):
        found = re.search(rf"^\s*{name}\s*:\s*([-0-9.eE+]+)\s*;", model, re.M)
        if found is None:
            failures.append(f"{args.model} has no {name}")
        elif abs(float(found.group(1)) - wanted_value) > 1e-6:
            failures.append(f"{args.model} has {name} {found.group(1)} {unit}, {wanted_value:g} {unit} expected")

    for failure in failures:
        print(f"FAIL liberty session: {failure}")
    if failures:
        return 1
    print(f"liberty session: {args.model} written with the {len(seen)} libraries of the corner alone, "
          f"at {args.voltage:g} V and {args.temperature:g} C")
    return 0


if __name__ == "__main__":
    sys.exit(main())
