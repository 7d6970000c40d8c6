# cde_engine_revision1 sign-off configuration: release 1.4, STATUS.OVERRUN as
# a metal-only fix of the routed release 1.3 layout, metal revision 1
include = "signoff/cde_engine.limits.toml"
name = "cde_engine_revision1"
design = "build/revision1/src/design.json"

# core_clk and cfg_clk are one clock divided by two in the chip
related_clocks = [["core_clk", "cfg_clk"]]

# the fixed layout, which the spare check's broken copies replace
[vars]
layout = "build/flow/results/asap7/cde_engine/revision1"

[files]
# the patched RTL synthesized alone with release 1.3's settings. The fixed
# netlist holds OVERRUN's two registers under spare flop names.
synth = "build/revision1/synth/cde_engine.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
# the routed release 1.3 layout that the fix starts from
start = "build/flow/results/asap7/cde_engine/spares/6_final.def"
# base_layers: every cell, fill included, stays in its 1.3 place, so only the
# wire and via masks change; ports, pin shapes, pin order and outline keep the
# block a drop-in for release 1.3
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
# M8 and M9 carry only the power grid. A via counts on both metals that it
# joins, so the cut layers are listed too, and a failure names them.
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "a metal fix changes only signal wires and vias, so the 1.3 masks of the cells and of the power grid are reused"

# No cell of 1.3 may be added, moved, removed or resized. Sign-off counts an
# instance only while one of its pins is on a net: the high tie beside
# revision bit 0 has its output open in 1.3, so joining it counts as one cell
# added, and the low tie left open counts as one removed. Every used spare
# has its inputs on tie nets in 1.3, so it counts in both. base_layers holds
# every instance of 1.3 to its master and place, so a real addition or
# removal fails there.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

# Twice the nets that the fix file names (make SPARES=1 revision1-fix-size
# checks this figure against the file)
[[goal]]
figure = "nets_rerouted"
max = 48

# functional and scan shift modes, as release 1.3
[[mode]]
name = "func"
sdc = ["sdc/frozen/cde_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/frozen/cde_engine_shift.sdc"]

# the SRAM banks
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
# beside it, as in release 1.3
[[retimed]]
registers = ["u_fft_col.first", "u_fft_row.first", "u_ifft_row.first", "u_ifft_col.first", "u_twiddle.capture_first", "u_twiddle_conj.capture_first", "u_response.capture_first", "u_ct3.capture_first"]
reason = "synthesis merged these frame markers with equal marker flops of the neighbouring pipeline stage; the equivalence checker proves the placed netlist equal to the RTL"
