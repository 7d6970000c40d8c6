#!/usr/bin/env python3
"""Write a broken copy of the grade's RTL for grade-refusal-bad."""

import shutil
import sys

# Each kind is a list of (file, text, replacement). Every text must occur
# exactly once, so that a change to the RTL stops the target instead of
# leaving a copy that is not broken.
VARIANTS = {
    # busy seen by the accept term and by IDLE eight cycles after it rises
    "late_busy": [
        ("cde_frame_control.sv",
         "  assign accept = enable & start_port & (~busy | frame_end);\n",
         "  logic [7:0] busy_history;\n"
         "  logic busy_late;\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    busy_history <= {busy_history[6:0], busy};\n"
         "  end\n"
         "\n"
         "  assign busy_late = busy & busy_history[7];\n"
         "  assign accept = enable & start_port & (~busy_late | frame_end);\n"),
        ("cde_frame_control.sv",
         "assign idle = ~busy;",
         "assign idle = ~busy_late;"),
    ],
    # SCALE written while busy
    "scale_open": [
        ("cde_registers.sv",
         "| ((is_overlap | is_scale | is_shift) & ~idle)",
         "| ((is_overlap | is_shift) & ~idle)"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        sys.exit(f"usage: make_bad_refusal.py {{{','.join(VARIANTS)}}} RTL_DIR OUT_DIR")
    kind, source, target = sys.argv[1:4]
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for name, text, replacement in VARIANTS[kind]:
        path = f"{target}/{name}"
        with open(path) as handle:
            code = handle.read()
        if code.count(text) != 1:
            sys.exit(f"make_bad_refusal.py: {kind}: '{text.strip()}' occurs {code.count(text)} times in {name}")
        with open(path, "w") as handle:
            handle.write(code.replace(text, replacement))


if __name__ == "__main__":
    main()
