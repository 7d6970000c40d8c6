#!/usr/bin/env python3
"""Write release 1.3's design.json from release 1.1's: the same sources, moved to 1.3's copy, with the metal
revision wrapper that spares/metal_revision.patch adds, and 1.3's flow settings."""
import json
import sys

source, target, old_prefix, new_prefix = sys.argv[1:5]
design = json.load(open(source))
old_prefix = old_prefix.rstrip("/") + "/"
new_prefix = new_prefix.rstrip("/") + "/"


def relocate(path):
    if path.startswith(old_prefix):
        return new_prefix + path[len(old_prefix):]
    return path


design["files"] = [relocate(path) for path in design["files"]]
wrapper = new_prefix + "rtl/cde_metal_revision.sv"
if wrapper in design["files"]:
    sys.exit("spares_design.py: the 1.1 design already lists cde_metal_revision.sv")
design["files"].insert(design["files"].index(new_prefix + "rtl/cde_registers.sv"), wrapper)
design["inc"] = [relocate(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(path) for path in bench[key]]
design["model"] = relocate(design["model"])
bench["plusargs"] = [run.replace(old_prefix, new_prefix) for run in bench["plusargs"]]
design["flow"] = {"config": "flow/config_spares.mk", "sdc": ["sdc/frozen/cde_engine_func.sdc"]}

json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
