# Tool commands for the Makefile; nothing outside tools/ names these tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis: tools/synth.tcl with OUT_DIR and ROTATORS as words
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SDC_DIR_OPTION = --sdc-dir /opt/signoff

# Reference for the equivalence check
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV_RUN = $(EQUIV_TOOL) --config

# The layout flow runs the stock scripts on the layout tool
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))
LAYOUT_BATCH = $(LAYOUT_TOOL) -threads $(THREADS) -exit
