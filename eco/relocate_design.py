#!/usr/bin/env python3
"""Point a patched design.json at the patched copy of the sources."""
import json
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))
moved = ("rtl/", "tb/", "model/", "tests/")


def relocate(path):
    if path.startswith(moved):
        return prefix.rstrip("/") + "/" + path
    return path


design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(path) for path in bench[key]]
design["model"] = relocate(design["model"])
json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
