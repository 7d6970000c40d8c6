# cde_engine release 1.6: the 1 GHz grade's settings, with every signal pin
# on the layer and at the place of the release 1.2 final layout

include $(dir $(lastword $(MAKEFILE_LIST)))config_1g.mk

export PIN_TABLE = $(FLOW_DIR)pins_1_2.txt
export FOOTPRINT_TCL = $(FLOW_DIR)pins_fixed.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)place_skip_io.tcl
