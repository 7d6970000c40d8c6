#!/usr/bin/env python3
"""Power sources for sign-off from the chip's bumps over a routed DEF.

The chip feeds each rail from bumps on a 100 um pitch, six sites in 3 x 2
about the die's centre. Each bump is taken as a 16 um pad that joins every
vertical M9 strap of its rail under it, fed at the pad's centre line and
6 um above and below. Prints the [power] sources lines of a sign-off
configuration.
"""
import re
import sys

PITCH = 100.0
PAD = 16.0
FEED_OFFSETS = (-6.0, 0.0, 6.0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py ROUTED.def")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for net in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        name = net.split()[0]
        if name not in ("VDD", "VSS"):
            continue
        found = set()
        for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net):
            first_x, _, second_x, _ = match.groups()
            if second_x == "*" or second_x == first_x:
                found.add(int(first_x) / units)
        if not found:
            sys.exit(f"no vertical M9 straps of {name} in {sys.argv[1]}")
        straps[name] = sorted(found)
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"{sys.argv[1]} lacks the M9 straps of VDD or VSS")

    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    sites_x = [centre_x - PITCH, centre_x, centre_x + PITCH]
    sites_y = [centre_y - PITCH / 2, centre_y + PITCH / 2]
    print(f"# sites at x = {', '.join(f'{x:.1f}' for x in sites_x)} and y = {', '.join(f'{y:.1f}' for y in sites_y)}")
    for name in ("VDD", "VSS"):
        points = []
        for site_x in sites_x:
            for site_y in sites_y:
                under = [x for x in straps[name] if abs(x - site_x) <= PAD / 2]
                if not under:
                    sys.exit(f"no {name} strap under the bump at {site_x:.1f}, {site_y:.1f}")
                for x in under:
                    for offset in FEED_OFFSETS:
                        points.append(f'["M9", {x:.2f}, {site_y + offset:.1f}]')
        rows = [", ".join(points[i:i + 6]) for i in range(0, len(points), 6)]
        print(f"sources.{name} = [\n  " + ",\n  ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
