#!/usr/bin/env python3
"""Broken copies of a stitched netlist, which the scan checks must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["swap", "cut"],
                        help="swap: scan_in[0] and scan_in[1] trade loads; cut: the 1000th scan flop's SI is left open")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.kind == "swap":
        swapped = {"scan_in[0]": "scan_in[1]", "scan_in[1]": "scan_in[0]"}
        text, count = re.subn(r"\((scan_in\[[01]\])\)", lambda match: "(" + swapped[match.group(1)] + ")", text)
        if count != 2:
            print(f"make_bad_netlist: {count} loads of scan_in[0] and scan_in[1], not 2")
            return 1
    else:
        flops = list(re.finditer(r"\n\s*SDFHx\d_ASAP7_75t_[RL]\s", text))
        if len(flops) < 1000:
            print(f"make_bad_netlist: only {len(flops)} scan flops")
            return 1
        start = flops[999].start()
        end = text.index(";", start)
        instance, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
        if count != 1:
            print("make_bad_netlist: no SI connection on the 1000th scan flop")
            return 1
        text = text[:start] + instance + text[end:]
        print(f"make_bad_netlist: cut {instance.split()[1]}")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
