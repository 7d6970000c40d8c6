# cde_engine scan shift mode (times in ps, loads in fF)
# The constraints of releases 1.0 to 1.4 as handed off, which make uses to rebuild
# them. They lack the early check derate of the SRAM, so its hold checks
# take the typical view's 50 ps as it stands.

# Both clocks come from the tester at 100 MHz with the same edges.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays get 10% both ways and its
# setup checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_2048x39]

# Shift: every clock gate open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en] ;# clock gates open, flops shift
set_case_analysis 1 [get_ports scan_mode] ;# reset synchronizers bypassed

# The tester holds both resets released while it shifts. With the
# synchronizers bypassed, a reset would otherwise reach the AXI outputs,
# which fall with cfg_rst_n, through logic alone within the port budgets.
set_case_analysis 1 [get_ports core_rst_n] ;# released during shift
set_case_analysis 1 [get_ports cfg_rst_n] ;# released during shift

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports, half the shift period each way
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Functional pins and resets
# The tester holds the functional inputs and both resets and observes the
# outputs, at the same budget as the scan pins. The AXI pins count from
# cfg_clk, whose registers drive and take them.
set held_inputs [get_ports {core_rst_n in_valid in_start in_sample[*]}]
set_input_delay {*}$core_outside -max 5000 $held_inputs
set_input_delay {*}$core_outside -min 0 $held_inputs
set observed_outputs [get_ports {in_accept out_valid out_start out_sample[*]}]
set_output_delay {*}$core_outside -max 5000 $observed_outputs
set_output_delay {*}$core_outside -min 0 $observed_outputs

set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {cfg_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$cfg_outside -max 5000 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$cfg_outside -max 5000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
