#!/usr/bin/env python3
"""Write the design.json of release 1.5 or 1.6 from that of the release it is built on: the same sources, moved to
the patched copy, with the bench runs of a runs file in place of the old ones and the release's flow settings and
constraints. Every old test must stay in a run, with the same other plusargs."""
import json
import sys

source, target, old_prefix, new_prefix, runs_file, flow_config, sdc = sys.argv[1:8]
design = json.load(open(source))
old_prefix = old_prefix.rstrip("/") + "/"
new_prefix = new_prefix.rstrip("/") + "/"


def relocate(path):
    if path.startswith(old_prefix):
        return new_prefix + path[len(old_prefix):]
    return path


def tests(run):
    """The test names of a run and its other plusargs"""
    words = run.split()
    names = [word[len("+test="):].split(",") for word in words if word.startswith("+test=")]
    if len(names) != 1:
        sys.exit("design.py: run %r needs one +test=" % run)
    return names[0], [word for word in words if not word.startswith("+test=")]


design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(path) for path in bench[key]]
design["model"] = relocate(design["model"])

runs = [line.split("#")[0].strip() for line in open(runs_file)]
runs = [run.replace("$SRC/", new_prefix) for run in runs if run]
if not runs:
    sys.exit("design.py: %s lists no run" % runs_file)
kept = {}
for run in runs:
    names, others = tests(run)
    for name in names:
        if name in kept:
            sys.exit("design.py: test %s is in two runs of %s" % (name, runs_file))
        kept[name] = others
for run in bench["plusargs"]:
    names, others = tests(run.replace(old_prefix, new_prefix))
    for name in names:
        if name not in kept:
            sys.exit("design.py: test %s of %s is in no run of %s" % (name, source, runs_file))
        if kept[name] != others:
            sys.exit("design.py: test %s runs with %s in %s and %s here" % (name, others, source, kept[name]))
bench["plusargs"] = runs
design["flow"] = {"config": flow_config, "sdc": [sdc]}

json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
