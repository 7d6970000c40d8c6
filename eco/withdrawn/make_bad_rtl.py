#!/usr/bin/env python3
"""Write a broken copy of the release 1.5 or 1.6 RTL for withdrawn-bench-bad, or print the case of the withdrawn test
that must catch a kind."""

import shutil
import sys

# Each kind is a list of (file, text, replacement) and the case, as the
# withdrawn test names it in its error lines, that must fail on the copy.
# Every text must occur exactly once, so that a change to the RTL patch stops
# the target instead of leaving a copy that is not broken.
VARIANTS = {
    # STATE_CONFIRM acts at the first cfg_clk edge after the handshake
    "one_edge": ([
        ("cde_registers.sv",
         "          wready_reg <= 1'b0;\n          confirm_wait <= 1'b1;\n",
         "          wready_reg <= 1'b0;\n"),
        ("cde_registers.sv",
         "          end else if (is_response) begin\n            confirm_wait <= 1'b1;\n",
         "          end else if (is_response) begin\n"),
    ], "RESPONSE write, completed handshake, cfg_rst_n falling in core cycle 3"),
}

# cde_registers.sv of the release each is built on, which acts at the
# handshake edge
BASE_CASE = "RESPONSE write, dropping master, cfg_rst_n falling in core cycle 1"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--case" and sys.argv[2] == "unpatched":
        print(BASE_CASE)
        return
    if len(sys.argv) == 3 and sys.argv[1] == "--case" and sys.argv[2] in VARIANTS:
        print(VARIANTS[sys.argv[2]][1])
        return
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        sys.exit(f"usage: make_bad_rtl.py {{{','.join(VARIANTS)}}} RTL_DIR OUT_DIR, or --case KIND")
    kind, source, target = sys.argv[1:4]
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for name, text, replacement in VARIANTS[kind][0]:
        path = f"{target}/{name}"
        with open(path) as handle:
            code = handle.read()
        if code.count(text) != 1:
            sys.exit(f"make_bad_rtl.py: {kind}: '{text}' occurs {code.count(text)} times in {name}")
        with open(path, "w") as handle:
            handle.write(code.replace(text, replacement))


if __name__ == "__main__":
    main()
