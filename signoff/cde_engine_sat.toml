# cde_engine_sat sign-off configuration: release 1.1, SAT_UNITS added as an ECO
# on the routed 1.0 database
include = "signoff/cde_engine.limits.toml"
name = "cde_engine_sat"
design = "build/eco/src/design.json"

# core_clk and cfg_clk are one clock divided by two in the chip
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco/synth/cde_engine.v"
def = "build/flow/results/asap7/cde_engine/sat_units/6_final.def"
gds = "build/flow/results/asap7/cde_engine/sat_units/6_final.gds"

# The ECO may only add cells and wires: the 1.0 database is its start.
[frozen]
start = "build/flow/results/asap7/cde_engine/rotators1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Twice the cells of the patch synthesized alone: 53 cells in
# eco/sat_units_alone.sv (make eco-patch-size checks this figure)
[[goal]]
figure = "cells_added"
max = 106

[[mode]]
name = "func"
sdc = ["sdc/frozen/cde_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/frozen/cde_engine_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into the capture flops of their synchronizers, whose output two plain flops retime before any register takes it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; in functional mode scan_en and scan_mode are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a chain passes from core_clk to cfg_clk flops"

# scan pins in functional mode, where they only hold their value: half a core_clk period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# functional pins and resets in shift mode, held and observed by the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Power from the workload run. The chip's bumps feed each rail on a 100 um
# pitch: six sites, 3 x 2 about the die's centre at x = 38.7, 138.7, 238.7 and
# y = 51.0, 151.0. Each bump is taken as a 16 um pad that joins every M9 strap
# of its rail under it, fed at the pad's centre line and 6 um above and below.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 32.08, 45.0], ["M9", 32.08, 51.0], ["M9", 32.08, 57.0], ["M9", 38.08, 45.0], ["M9", 38.08, 51.0], ["M9", 38.08, 57.0],
  ["M9", 44.08, 45.0], ["M9", 44.08, 51.0], ["M9", 44.08, 57.0], ["M9", 32.08, 145.0], ["M9", 32.08, 151.0], ["M9", 32.08, 157.0],
  ["M9", 38.08, 145.0], ["M9", 38.08, 151.0], ["M9", 38.08, 157.0], ["M9", 44.08, 145.0], ["M9", 44.08, 151.0], ["M9", 44.08, 157.0],
  ["M9", 134.08, 45.0], ["M9", 134.08, 51.0], ["M9", 134.08, 57.0], ["M9", 140.08, 45.0], ["M9", 140.08, 51.0], ["M9", 140.08, 57.0],
  ["M9", 146.08, 45.0], ["M9", 146.08, 51.0], ["M9", 146.08, 57.0], ["M9", 134.08, 145.0], ["M9", 134.08, 151.0], ["M9", 134.08, 157.0],
  ["M9", 140.08, 145.0], ["M9", 140.08, 151.0], ["M9", 140.08, 157.0], ["M9", 146.08, 145.0], ["M9", 146.08, 151.0], ["M9", 146.08, 157.0],
  ["M9", 236.08, 45.0], ["M9", 236.08, 51.0], ["M9", 236.08, 57.0], ["M9", 242.08, 45.0], ["M9", 242.08, 51.0], ["M9", 242.08, 57.0],
  ["M9", 236.08, 145.0], ["M9", 236.08, 151.0], ["M9", 236.08, 157.0], ["M9", 242.08, 145.0], ["M9", 242.08, 151.0], ["M9", 242.08, 157.0],
]
sources.VSS = [
  ["M9", 35.08, 45.0], ["M9", 35.08, 51.0], ["M9", 35.08, 57.0], ["M9", 41.08, 45.0], ["M9", 41.08, 51.0], ["M9", 41.08, 57.0],
  ["M9", 35.08, 145.0], ["M9", 35.08, 151.0], ["M9", 35.08, 157.0], ["M9", 41.08, 145.0], ["M9", 41.08, 151.0], ["M9", 41.08, 157.0],
  ["M9", 131.08, 45.0], ["M9", 131.08, 51.0], ["M9", 131.08, 57.0], ["M9", 137.08, 45.0], ["M9", 137.08, 51.0], ["M9", 137.08, 57.0],
  ["M9", 143.08, 45.0], ["M9", 143.08, 51.0], ["M9", 143.08, 57.0], ["M9", 131.08, 145.0], ["M9", 131.08, 151.0], ["M9", 131.08, 157.0],
  ["M9", 137.08, 145.0], ["M9", 137.08, 151.0], ["M9", 137.08, 157.0], ["M9", 143.08, 145.0], ["M9", 143.08, 151.0], ["M9", 143.08, 157.0],
  ["M9", 233.08, 45.0], ["M9", 233.08, 51.0], ["M9", 233.08, 57.0], ["M9", 239.08, 45.0], ["M9", 239.08, 51.0], ["M9", 239.08, 57.0],
  ["M9", 245.08, 45.0], ["M9", 245.08, 51.0], ["M9", 245.08, 57.0], ["M9", 233.08, 145.0], ["M9", 233.08, 151.0], ["M9", 233.08, 157.0],
  ["M9", 239.08, 145.0], ["M9", 239.08, 151.0], ["M9", 239.08, 157.0], ["M9", 245.08, 145.0], ["M9", 245.08, 151.0], ["M9", 245.08, 157.0],
]

# Synthesis joined each of these first-frame markers with an equal marker flop
# beside it; the equivalence checker proves the placed netlist equal to the RTL
# with registers free (make equiv)
[[retimed]]
registers = ["u_fft_col.first", "u_fft_row.first", "u_ifft_row.first", "u_ifft_col.first", "u_twiddle.capture_first", "u_twiddle_conj.capture_first", "u_response.capture_first", "u_ct3.capture_first"]
reason = "synthesis merged these frame markers with equal marker flops of the neighbouring pipeline stage; the equivalence checker proves the placed netlist equal to the RTL"
