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
