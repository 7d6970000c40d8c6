#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the shift bench's table."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
BALANCE = 0.10

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield "name", "\\" + escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def read_netlist(path, top):
    """Cell instances of the top module as (master, name, {pin: net})."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = []
    index = 0
    inside = False
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}

    def net_at(position):
        kind, value = stream[position]
        if kind == "name" and stream[position + 1] == ("mark", "["):
            return value + "[" + stream[position + 2][1] + "]", position + 4
        if kind == "mark" and value == ")":
            return None, position
        return value, position + 1

    while index < len(stream):
        kind, value = stream[index]
        if not inside:
            if (kind, value) == ("name", "module") and stream[index + 1][1] == top:
                inside = True
                while stream[index] != ("mark", ";"):
                    index += 1
            index += 1
            continue
        if (kind, value) == ("name", "endmodule"):
            break
        if kind == "name" and value in keywords or (kind, value) == ("name", "assign"):
            if value == "assign":
                raise SystemExit(f"FAIL scan chains: assign statements in {path} are not traced")
            while stream[index] != ("mark", ";"):
                index += 1
            index += 1
            continue
        if kind == "name" and stream[index + 1][0] == "name" and stream[index + 2] == ("mark", "("):
            master = value
            name = stream[index + 1][1].lstrip("\\")
            pins = {}
            index += 3
            while stream[index] != ("mark", ")"):
                if stream[index] == ("mark", ","):
                    index += 1
                    continue
                if stream[index] != ("mark", ".") or stream[index + 2] != ("mark", "("):
                    raise SystemExit(f"FAIL scan chains: unparsed connection of {name} in {path}")
                pin = stream[index + 1][1]
                if stream[index + 3] == ("mark", "{"):
                    nets = []
                    index += 4
                    while stream[index] != ("mark", "}"):
                        if stream[index] == ("mark", ","):
                            index += 1
                            continue
                        net, index = net_at(index)
                        nets.append(net)
                    index += 1
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    net, index = net_at(index + 3)
                    if net is not None:
                        pins[pin] = net
                if stream[index] != ("mark", ")"):
                    raise SystemExit(f"FAIL scan chains: unparsed net on {name}/{pin} in {path}")
                index += 1
            if stream[index + 1] != ("mark", ";"):
                raise SystemExit(f"FAIL scan chains: unparsed instance {name} in {path}")
            index += 2
            instances.append((master, name, pins))
            continue
        raise SystemExit(f"FAIL scan chains: unparsed statement at '{value}' in {path}")
    if not inside:
        raise SystemExit(f"FAIL scan chains: no module {top} in {path}")
    return instances


def flow_lengths(path):
    """Chain lengths that the stitch step wrote into its log."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Scan chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cde_engine")
    parser.add_argument("--stitch-log", required=True, help="log of the step that stitched the chains")
    parser.add_argument("--table", required=True, help="table for the bench: one hex line a chain, {inverting, length}")
    args = parser.parse_args()

    instances = read_netlist(args.netlist, args.top)
    loads = defaultdict(list)
    scan_flops = []
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads[net].append((master, name, pin, pins))
        if master.startswith("SDF"):
            scan_flops.append(name)

    # The next SI, lockup latch or scan port behind a net, through buffers
    # and inverters, with the number of inversions on the way
    def successor(net):
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                return "port", net, inversions
            for master, name, pin, pins in loads[net]:
                if master.startswith("SDFH") and pin == "SI":
                    return "flop", name, inversions
                if master.startswith("DLL") and pin == "D":
                    return "latch", name, inversions
            for master, name, pin, pins in loads[net]:
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and "Y" in pins:
                    frontier.append((pins["Y"], inversions + bool(re.match(r"(INV|CKINV)", master))))
        return None, None, None

    outputs = {name: pins for master, name, pins in instances}
    masters = {name: master for master, name, pins in instances}
    failures = []
    chained = {}
    traced = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        latches = 0
        end = None
        while True:
            kind, target, step = successor(net)
            if kind is None:
                failures.append(f"chain {chain} stops after {length} flops at net {net}")
                break
            inversions += step
            if kind == "port":
                end = target
                break
            if kind == "latch":
                latches += 1
                net = outputs[target].get("Q")
            else:
                if target in chained:
                    failures.append(f"chain {chain} meets {target} again (first in chain {chained[target]})")
                    break
                chained[target] = chain
                length += 1
                inversions += 1
                net = outputs[target].get("QN")
            if net is None:
                failures.append(f"chain {chain}: {target} ({masters[target]}) has no output net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} from scan_in[{chain}] ends at {end}")
        traced.append((chain, length, inversions % 2, latches, end))

    missing = [name for name in scan_flops if name not in chained]
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")

    stitched = flow_lengths(args.stitch_log)
    if sorted(stitched) != list(range(CHAINS)):
        failures.append(f"the stitch log {args.stitch_log} gives {len(stitched)} chain lengths, not {CHAINS}")

    print(f"{'chain':>5} {'flops':>6} {'stitched':>8} {'latches':>7} {'output':>8}  end")
    for chain, length, inverting, latches, end in traced:
        expected = stitched.get(chain)
        print(f"{chain:>5} {length:>6} {str(expected):>8} {latches:>7} {'inverted' if inverting else 'true':>8}  {end}")
        if expected is not None and expected != length:
            failures.append(f"chain {chain} has {length} flops, the stitch step made {expected}")
    lengths = [length for chain, length, inverting, latches, end in traced]
    longest = max(lengths)
    spread = (longest - min(lengths)) / longest if longest else 1.0
    print(f"{len(scan_flops)} scan flops, {len(chained)} chained, lengths {min(lengths)} to {longest}, spread {100 * spread:.2f}%")
    if spread > BALANCE:
        failures.append(f"chain lengths spread {100 * spread:.1f}%, over {100 * BALANCE:.0f}%")

    # The bench shifts by the stitched lengths, so that a chain which the
    # trace finds broken still runs and fails in simulation too.
    with open(args.table, "w") as table:
        for chain, length, inverting, latches, end in traced:
            table.write(f"{inverting:01x}{stitched.get(chain, length):05x}\n")

    for failure in failures:
        print(f"FAIL scan chains: {failure}")
    if failures:
        return 1
    print("scan chains: all traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
