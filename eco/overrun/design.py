#!/usr/bin/env python3
"""Write release 1.4's design.json from release 1.3's: the same sources, moved to 1.4's patched copy, with the
bench runs that eco/overrun/runs.txt lists in place of 1.3's. Every test of 1.3's runs must stay in one of them."""
import json
import sys

source, target, old_prefix, new_prefix, runs_file = sys.argv[1:6]
design = json.load(open(source))
old_prefix = old_prefix.rstrip("/") + "/"
new_prefix = new_prefix.rstrip("/") + "/"


def relocate(path):
    if path.startswith(old_prefix):
        return new_prefix + path[len(old_prefix):]
    return path


design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(path) for path in bench[key]]
design["model"] = relocate(design["model"])
old_runs = [run.replace(old_prefix, new_prefix) for run in bench["plusargs"]]
runs = [line.split("#")[0].strip() for line in open(runs_file)]
runs = [run.replace("$SRC/", new_prefix) for run in runs if run]
if not runs:
    sys.exit("design.py: %s lists no run" % runs_file)


def tests(run):
    """The test names of a run and its other plusargs."""
    words = run.split()
    names = [word[len("+test="):].split(",") for word in words if word.startswith("+test=")]
    if len(names) != 1:
        sys.exit("design.py: run %r needs one +test=" % run)
    return names[0], [word for word in words if not word.startswith("+test=")]


kept = {}
for run in runs:
    names, others = tests(run)
    for name in names:
        kept[name] = others
for run in old_runs:
    names, others = tests(run)
    for name in names:
        if name not in kept:
            sys.exit("design.py: release 1.3's test %s is in no run of %s" % (name, runs_file))
        if kept[name] != others:
            sys.exit("design.py: test %s runs with %s in release 1.3 and %s here" % (name, others, kept[name]))
bench["plusargs"] = runs

json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
