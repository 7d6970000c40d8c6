# cde_engine_1g, the 1 GHz grade: the settings of release 1.0 with the grade's
# constraints, its own outline and the pin order of release 1.0

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/sdc/cde_engine_1g_func.sdc
# The outline sized at the RTL freeze from the grade's netlist at 53% start
# (core width and height, um)
export FROZEN_CORE = 283.284 205.20
export PORT_PATHS_BESIDE_PINS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export BALANCE_CFG_CLOCK = 1
export PIN_ORDER = $(PROJECT_DIR)/doc/pin_order.rst

# Timing sessions and the input port paths
# The wires come before the constraints after the tree, so that the port
# delays count from the reference pins that sign-off picks. Every repair,
# the ECO's hold rounds included, keeps 9 ps of setup slack, since the
# flow's two-corner sessions read the input port paths 1 to 3 ps better
# than sign-off. Before detailed routing, those paths take SDFHx4 LVT flops
# and LVT buffers (runs/flow_timing_1g.rst).
export PARASITICS_BEFORE_SDC = 1
export SETUP_SLACK_MARGIN = 9
export INPUT_PORT_FLOP_CELL = SDFHx4_ASAP7_75t_L
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_pre.tcl
