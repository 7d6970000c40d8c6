# cde_engine on ASAP7, RVT and LVT only

export DESIGN_NAME = cde_engine
export DESIGN_NICKNAME = cde_engine
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# Libraries derived into build/libs
include $(PROJECT_DIR)/build/libs/libs.mk
export SC_LEF = $(LIBS_CELL_LEF)
export ADDITIONAL_LEFS = $(LIBS_EXTRA_LEF) $(LIBS_MACRO_LEF)
export ADDITIONAL_GDS = $(word 2,$(LIBS_CELL_GDS))
export CORNER = WC
export WC_NLDM_LIB_FILES = $(LIBS_SS)
export BC_NLDM_LIB_FILES = $(LIBS_FF)
export TC_NLDM_LIB_FILES = $(LIBS_TT)
export ADDITIONAL_LIBS = $(LIBS_MACRO)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIBS_SS) $(LIBS_MACRO)
export FAST_LIB_FILES = $(LIBS_FF) $(LIBS_MACRO)

# Netlist from synthesis
export SDC_FILE = $(PROJECT_DIR)/sdc/cde_engine_func.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

# Floorplan; the outline handed to chip integration (core width and height, um)
export FROZEN_CORE = 275.24 199.80
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)taps.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export PLACE_PINS_ARGS = -exclude top:*
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)test_port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_outputs.tcl

# Clock tree
export PROJECT_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 5
# Skew between the core_clk and cfg_clk pins that the crossing paths must hold, ps
export CLOCK_PAIR_SKEW = 35
export OR_SEED = 1

# Routing
# Cells of both Vt need fillers of their own implant.
FILL_NAMES = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),$(FILL_NAMES)))

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_pre.tcl
