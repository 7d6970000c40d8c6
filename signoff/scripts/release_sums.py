#!/usr/bin/env python3
"""Files of a build against the SHA-256 table of a release's notes.

    release_sums.py NOTES NAME=PATH ...

NAME is the file's name in the notes' table (cde_engine.lef, 6_final.def)."""
import hashlib
import re
import sys

notes, *pairs = sys.argv[1:]
if not pairs:
    sys.exit("release_sums.py: no files to compare")
rows = dict(re.findall(r"\* - ``([\w.]+)``[^\n]*\n\s+- ``([0-9a-f]{64})``", open(notes).read()))
failed = 0
for pair in pairs:
    name, _, path = pair.partition("=")
    if name not in rows:
        print(f"FAIL {name}: no SHA-256 in {notes}")
        failed += 1
        continue
    try:
        actual = hashlib.sha256(open(path, "rb").read()).hexdigest()
    except OSError as error:
        print(f"FAIL {name}: {error}")
        failed += 1
        continue
    if actual != rows[name]:
        print(f"FAIL {name}: {path} has SHA-256 {actual[:16]}..., {notes} gives {rows[name][:16]}...")
        failed += 1
    else:
        print(f"ok   {name}: {path} as in {notes}")
print(f"release sums: {len(pairs) - failed} of {len(pairs)} files as in {notes}")
sys.exit(1 if failed else 0)
