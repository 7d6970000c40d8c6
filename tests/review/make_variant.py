#!/usr/bin/env python3
"""Broken copies of the RTL for the second review's cases, which the top-level
bench must fail.

  stale   block-starts no longer wait after a cfg reset (DR-14); the bench run
          test=config_resets must fail
  bvalid  the slave clears bvalid one edge after the edge that took the
          response (DR-15); the bench run test=response must fail
  mask    the core end of the handshake acts on requests during a cfg reset
          (DR-16); the bench run test=saturation must fail

Usage: make_variant.py KIND RTL_DIR OUT_DIR. Each edit must match exactly once.
"""

import pathlib
import shutil
import sys

EDITS = {
    "stale": ("cde_engine.sv",
              "assign start_enable = enable & ~settings_stale;",
              "assign start_enable = enable | (settings_stale & 1'b0);"),
    "bvalid": ("cde_registers.sv",
               "        STATE_WRITE_RESPOND: begin\n          if (s_axi_bready) begin",
               "        STATE_WRITE_RESPOND: begin\n          if (bready_seen) begin"),
    "mask": ("cde_core_registers.sv",
             "assign pending = (request_toggle != acknowledge_toggle) & cfg_rst_n;",
             "assign pending = (request_toggle != acknowledge_toggle) | (cfg_rst_n & 1'b0);"),
}

# the late bvalid needs the registered handshake it waits for
BVALID_FLOP = ("  logic        serving_write;\n",
               "  logic        serving_write;\n  logic        bready_seen;\n\n"
               "  always_ff @(posedge clk) bready_seen <= s_axi_bready & bvalid_reg;\n")


def edit(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        print(f"make_variant: {path.name} holds the text to edit {text.count(old)} times, not once")
        sys.exit(1)
    path.write_text(text.replace(old, new))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
        print(__doc__)
        return 2
    kind, source, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(source, out)
    name, old, new = EDITS[kind]
    edit(out / name, old, new)
    if kind == "bvalid":
        edit(out / name, *BVALID_FLOP)
    print(f"make_variant: {kind} written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
