#!/usr/bin/env python3
"""The ECO starts only from the 1.0 database of the release notes: the DEF and
netlist that make rebuilt must have the SHA-256 that the notes give."""
import hashlib
import re
import sys

definition, netlist, notes = sys.argv[1:4]
text = open(notes).read()
rows = dict(re.findall(r"\* - ``([\w.]+)``[^\n]*\n\s+- ``([0-9a-f]{64})``", text))
wanted = {definition: rows.get("6_final.def"), netlist: rows.get("cde_engine.v")}
failed = 0
for path, digest in wanted.items():
    if digest is None:
        print(f"FAIL no SHA-256 for {path} in {notes}")
        failed += 1
        continue
    actual = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if actual != digest:
        print(f"FAIL {path}: SHA-256 {actual[:16]}..., the release notes give {digest[:16]}...")
        failed += 1
    else:
        print(f"ok   {path}: SHA-256 {digest[:16]}... as in the release notes")
sys.exit(1 if failed else 0)
