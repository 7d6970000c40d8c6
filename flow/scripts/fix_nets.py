#!/usr/bin/env python3
"""Count the nets that a metal-fix file names, and hold the nets_rerouted goal of a sign-off
configuration to twice that count.

A net is named by a connect line (by name or as INST/PIN) or created by a net line; each
spelling counts once. The grammar is that of flow/metal_fix.tcl."""
import argparse
import sys
import tomllib


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def named_nets(path):
    nets = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        verb = words[0]
        if verb == "net" and len(words) == 2:
            name = words[1]
        elif verb == "connect" and len(words) == 4:
            name = words[3]
        elif verb == "disconnect" and len(words) == 3:
            continue
        else:
            fail("%s line %d: \"%s\" is not a connection change" % (path, number, line.strip()))
        if name not in nets:
            nets.append(name)
    if not nets:
        fail("%s names no net" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fix_file")
    parser.add_argument("--config", required=True, help="sign-off configuration with the nets_rerouted goal")
    args = parser.parse_args()

    nets = named_nets(args.fix_file)
    config = tomllib.load(open(args.config, "rb"))
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail("%s needs exactly one nets_rerouted goal with a max" % args.config)
    goal = goals[0]["max"]

    print("%s names %d nets:" % (args.fix_file, len(nets)))
    for name in nets:
        print("  " + name)
    if goal != 2 * len(nets):
        fail("the nets_rerouted goal in %s is %d; twice the named nets is %d" % (args.config, goal, 2 * len(nets)))
    print("ok nets_rerouted goal %d is twice the %d named nets" % (goal, len(nets)))


if __name__ == "__main__":
    main()
