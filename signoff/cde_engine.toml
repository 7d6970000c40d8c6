# cde_engine sign-off configuration
include = "signoff/cde_engine.limits.toml"
design = "design.json"

# core_clk and cfg_clk are one clock divided by two in the chip
related_clocks = [["core_clk", "cfg_clk"]]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and scan_mode are 0"

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]
