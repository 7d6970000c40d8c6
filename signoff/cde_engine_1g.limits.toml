# cde_engine_1g: the 1 GHz grade of the CDE engine, ASAP7 with RVT and LVT cells only
kind = "block"
kit = "asap7"
cells = 150000                 # twice the planned 75,000 instances

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M1 to M7 for signal
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram7_2048x39 = 4.7   # 4 mW for each SRAM at full activity at 850 MHz, scaled to 1 GHz

# functional mode: core_clk 1,000 MHz, cfg_clk 500 MHz divided from it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.035]

# scan shift mode: both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The chip's side of each port is that of the 850 MHz grade, so the budgets
# stay in ps.

# distributor, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# collector, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.530]

# AXI4-Lite on cfg_clk, south edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the workload run
[[goal]]
figure = "bench_block_cycles"
max = 4096

[[goal]]
figure = "bench_max_latency_cycles"
max = 17499

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the outline frozen at the grade's RTL freeze: die 285.444 x 207.36 um
[[goal]]
figure = "die_area_um2"
max = 59190
