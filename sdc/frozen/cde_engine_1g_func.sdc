# cde_engine_1g functional mode, the 1 GHz grade (times in ps, loads in fF)
# The constraints of release 1.2 as handed off, which make uses to rebuild
# them. They lack the early check derate of the SRAM, so its hold checks
# take the typical view's 50 ps as it stands.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# cfg_clk is core_clk divided by 2 in the chip, so its rising edges meet every
# other core_clk edge at the pins. Both are ideal port clocks on one time base,
# so every path between them is timed.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]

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

# Test pins held in functional mode
set_case_analysis 0 [get_ports scan_en] ;# clock gates and scan flops in functional mode
set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers in use

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Distributor port, west edge
set core_outside [at_mean_arrival core_clk]
set distributor_inputs [get_ports {in_valid in_start in_sample[*]}]
set_input_delay {*}$core_outside -max 765 $distributor_inputs
set_input_delay {*}$core_outside -min 0 $distributor_inputs
set_output_delay {*}$core_outside -max 765 [get_ports in_accept]
set_output_delay {*}$core_outside -min 0 [get_ports in_accept]

# Collector port, east edge
set collector_outputs [get_ports {out_valid out_start out_sample[*]}]
set_output_delay {*}$core_outside -max 530 $collector_outputs
set_output_delay {*}$core_outside -min 0 $collector_outputs

# AXI4-Lite, south edge
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1180 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1180 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Resets
# Both resets assert asynchronously and reach only the clear pins of their
# synchronizer's two capture flops, which take any phase of the release, and,
# for cfg_rst_n, the AND gates on the AXI outputs. Every register takes the
# reset from the synchronizer's retiming flops.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] ;# release within one core_clk period
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, no hold check
set_max_delay -ignore_clock_latency 2000 -from [get_ports cfg_rst_n] ;# release within one cfg_clk period
set_false_path -hold -from [get_ports cfg_rst_n] ;# asynchronous, no hold check

# Scan ports
# The chains carry data only in shift mode, but the chain ends are functional
# flops, so the scan pins keep half a period each way rather than go untimed.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
