# Tool commands for the Makefile; nothing outside tools/ names these tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis: tools/synth.tcl with OUT_DIR and ROTATORS as words
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# One module alone with the same settings: tools/synth_alone.tcl with OUT_DIR and TOP as words
SYNTH_ALONE_RUN = $(SYNTH_TOOL) tools/synth_alone.tcl


# The layout flow runs the stock scripts on the layout tool
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))
LAYOUT_BATCH = $(LAYOUT_TOOL) -threads $(THREADS) -exit

# Equivalence of the placed netlist with the RTL
EQUIV_RUN = tclsh tools/equiv.tcl
