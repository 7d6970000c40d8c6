#!/usr/bin/env python3
"""Copies of the RTL and of the proof tops beside this script, each with one of
the sign-off's surviving mutants written into the source, for the equivalence
proofs in README.rst.

  3    u_response: the stream read enables bank 0 for every bin, not only for
       bins 0 to 2,047 ('!bin[11]' stuck at 1)
  90   u_regs: request_bin loads the captured address on every cfg_clk edge,
       not only when a request starts
  91   u_ifft_col, butterfly of stage 4: the live marker line is not cleared
       when run falls
  98   u_regs: the captured write data loads from s_axi_wdata on every edge in
       STATE_IDLE, not only with awvalid and wvalid
  101  u_gate_fft_col: the gate is not held open in reset (hold stuck at 0)

  bin  proof check: request_bin takes the inverted address, which the
       register pair must show
  live proof check: the column inverse FFT takes the first sample of every
       frame as live, which the tail must show
  bank proof check: the stream read of the response memory never enables
       bank 1, which u_response must show

Usage: make_mutant.py NAME RTL_DIR OUT_DIR. Each edit must match exactly once.
The proof tops are the *.sv files beside this script, or the files listed in
MUTANT_TOPS, separated by spaces.
"""

import os
import pathlib
import shutil
import sys

# Mutant 91 sits in one of the 24 marker lines, so the copy passes a
# parameter down to that instance alone.
EDITS = {
    "3": [("cde_response.sv",
           "bank_enable <= {reading && bin[11], reading && !bin[11]};",
           "bank_enable <= {reading && bin[11], reading && 1'b1};")],
    "90": [("cde_registers.sv",
            "    if (start_request) begin\n      request_bin <= address[13:2];\n",
            "    request_bin <= address[13:2];\n    if (start_request) begin\n")],
    "91": [("cde_engine.sv",
            "    .INVERSE  (1),\n    .ROTATORS (ROTATORS)\n  ) u_ifft_col (",
            "    .INVERSE  (1),\n    .ROTATORS (ROTATORS),\n    .KEEP_LIVE_STAGE (4)\n  ) u_ifft_col ("),
           ("cde_tail.sv",
            "    .INVERSE  (1),\n    .ROTATORS (1)\n  ) u_ifft_col (",
            "    .INVERSE  (1),\n    .ROTATORS (1),\n    .KEEP_LIVE_STAGE (4)\n  ) u_ifft_col ("),
           ("cde_fft64.sv",
            "  parameter int ROTATORS = 1\n",
            "  parameter int ROTATORS = 1,\n  parameter int KEEP_LIVE_STAGE = -1\n"),
           ("cde_fft64.sv",
            "    cde_sdf_butterfly #(\n      .HALF_BIT(INVERSE ? k : 5 - k)\n",
            "    cde_sdf_butterfly #(\n      .HALF_BIT(INVERSE ? k : 5 - k),\n      .KEEP_LIVE(k == KEEP_LIVE_STAGE)\n"),
           ("cde_sdf_butterfly.sv",
            "  parameter int HALF_BIT = 0\n",
            "  parameter int HALF_BIT = 0,\n  parameter bit KEEP_LIVE = 0\n"),
           ("cde_sdf_butterfly.sv",
            "  cde_marker_delay #(\n    .LATENCY(DELAY + 1)\n",
            "  cde_marker_delay #(\n    .LATENCY(DELAY + 1),\n    .KEEP_LIVE(KEEP_LIVE)\n"),
           ("cde_marker_delay.sv",
            "  parameter int LATENCY = 1\n",
            "  parameter int LATENCY = 1,\n  parameter bit KEEP_LIVE = 0\n"),
           ("cde_marker_delay.sv",
            "      first_line <= '0;\n      live_line <= '0;\n    end else begin",
            "      first_line <= '0;\n      if (!KEEP_LIVE) begin\n        live_line <= '0;\n      end\n"
            "      else begin\n        live_line[0] <= in_live;\n        for (int i = 1; i < LATENCY; i++) begin\n"
            "          live_line[i] <= live_line[i-1];\n        end\n      end\n    end else begin")],
    "98": [("cde_registers.sv",
            "    if (state == STATE_IDLE) begin\n      if (s_axi_awvalid & s_axi_wvalid) begin\n",
            "    if (state == STATE_IDLE) begin\n      data <= s_axi_wdata;\n      if (s_axi_awvalid & s_axi_wvalid) begin\n")],
    "101": [("cde_engine.sv",
             "  cde_clock_gate u_gate_fft_col (\n    .clk         (core_clk),\n    .enable      (clock_enable),\n"
             "    .hold        (core_in_reset),",
             "  cde_clock_gate u_gate_fft_col (\n    .clk         (core_clk),\n    .enable      (clock_enable),\n"
             "    .hold        (1'b0),")],
    "bin": [("cde_registers.sv",
             "      request_bin <= address[13:2];\n",
             "      request_bin <= ~address[13:2];\n")],
    "live": [("cde_tail.sv",
              "    .in_live   (in_live),\n    .in_data   (in_data),\n    .out_first (ifft_first),",
              "    .in_live   (in_live | in_first),\n    .in_data   (in_data),\n    .out_first (ifft_first),")],
    "bank": [("cde_response.sv",
              "bank_enable <= {reading && bin[11], reading && !bin[11]};",
              "bank_enable <= {1'b0, reading && !bin[11]};")],
}


def edit(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        print(f"make_mutant: {path.name} holds the text to edit {text.count(old)} times, not once")
        sys.exit(1)
    path.write_text(text.replace(old, new))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
        print(__doc__)
        return 2
    number, source, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(source, out)
    if os.environ.get("MUTANT_TOPS", "").split():
        tops = [pathlib.Path(top) for top in os.environ["MUTANT_TOPS"].split()]
    else:
        tops = pathlib.Path(__file__).parent.glob("*.sv")
    for top in tops:
        shutil.copy(top, out / top.name)
    for name, old, new in EDITS[number]:
        edit(out / name, old, new)
    print(f"make_mutant: mutant {number} written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
