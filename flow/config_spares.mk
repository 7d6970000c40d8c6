# cde_engine_spares, release 1.3: the settings of release 1.0 in its outline,
# with release 1.1's pins placed from a table, spare islands placed before
# global placement and the cfg_clk tree balanced to core_clk's

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Every signal pin on the layer and at the place of the release 1.1 final
# layout, set with the outline; the pin placer then does not run.
export PIN_TABLE = $(FLOW_DIR)pins_1_1.txt
export FOOTPRINT_TCL = $(FLOW_DIR)pins_fixed.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)place_skip_io.tcl

# Spare islands after the grid is checked
export POST_PDN_TCL = $(FLOW_DIR)spares.tcl
# Clock gate of each column island's flop, columns west to east and islands
# south to north in each (flow/spares.tcl)
export SPARE_COLUMN_GATES = \
  u_gate_fft_col u_gate_fft_col u_gate_fft_col u_gate_ct0 \
  u_gate_fft_col u_gate_fft_col u_gate_twiddle u_gate_twiddle \
  u_gate_fft_row u_gate_fft_row u_gate_ifft_row u_gate_ifft_row \
  u_gate_response u_gate_ifft_row u_gate_ifft_row u_gate_twiddle_conj \
  u_gate_ifft_col u_gate_twiddle_conj u_gate_twiddle_conj u_gate_twiddle_conj \
  u_gate_ifft_col u_gate_ifft_col u_gate_ifft_col u_gate_ct3

# Buffers at the cfg_clk pin bring its mean arrival to core_clk's, so that a
# metal fix from cfg_clk into core_clk needs little hold delay
export BALANCE_CFG_CLOCK = 1

# Hold ECO: each scan chain ends on a flop near the mean clock arrival, since
# sign-off times the flops at the scan_out ports as port registers
export SCAN_ENDS_NEAR_MEAN = 1
