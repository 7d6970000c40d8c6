#!/usr/bin/env python3
"""Write a broken copy of the patched RTL for eco-bench-bad."""

import shutil
import sys

# Each kind is a list of (file, text, replacement). Every text must occur
# exactly once, so that a change to the RTL patch stops the target instead of
# leaving a copy that is not broken.
VARIANTS = {
    "status_clear": [
        ("cde_core_registers.sv",
         "sticky <= (sticky & ~clear_mask) | events;",
         "sticky <= (sticky & ~(clear_mask | {2'b00, |units_clear_mask})) | events;"),
    ],
    "clear_wins": [
        ("cde_core_registers.sv",
         "sat_units <= (sat_units & ~units_clear_mask) | unit_sat;",
         "sat_units <= (sat_units | unit_sat) & ~units_clear_mask;"),
    ],
    "swapped": [
        ("cde_engine.sv",
         "response_sat, fft_row_sat, twiddle_sat, fft_col_sat}",
         "response_sat, fft_row_sat, fft_col_sat, twiddle_sat}"),
    ],
    "old_id": [
        ("cde_pkg.sv",
         "ID_VALUE = 32'h0CDE_0110;",
         "ID_VALUE = 32'h0CDE_0100;"),
    ],
    "reset_okay": [
        ("cde_registers.sv",
         "| ((is_status | is_sat_units) & ~core_rst_n);",
         "| (is_status & ~core_rst_n);"),
        ("cde_registers.sv",
         "bvalid_reg <= serving_write;\n            s_axi_bresp <= RESP_SLVERR;",
         "bvalid_reg <= serving_write;\n            s_axi_bresp <= is_sat_units ? RESP_OKAY : RESP_SLVERR;"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        sys.exit(f"usage: make_bad_rtl.py {{{','.join(VARIANTS)}}} RTL_DIR OUT_DIR")
    kind, source, target = sys.argv[1:4]
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for name, text, replacement in VARIANTS[kind]:
        path = f"{target}/{name}"
        with open(path) as handle:
            code = handle.read()
        if code.count(text) != 1:
            sys.exit(f"make_bad_rtl.py: {kind}: '{text}' occurs {code.count(text)} times in {name}")
        with open(path, "w") as handle:
            handle.write(code.replace(text, replacement))


if __name__ == "__main__":
    main()
