#!/usr/bin/env python3
"""Write the 1 GHz grade's design.json from release 1.1's, pointed at the grade's copy."""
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
design["inc"] = [relocate(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(path) for path in bench[key]]
design["model"] = relocate(design["model"])
bench["plusargs"] = [run.replace(old_prefix, new_prefix) for run in bench["plusargs"]]

# core_clk at 1 GHz, cfg_clk divided by two
periods = {"core_clk": 1.0, "cfg_clk": 2.0}
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
design["flow"] = {"config": "flow/config_1g.mk", "sdc": ["sdc/frozen/cde_engine_1g_func.sdc"]}

json.dump(design, open(target, "w"), indent=2)
open(target, "a").write("\n")
