# Simulator command lines for the project's own checks

# Four-state simulation, compiled and run at once:
# $(call SIM_RUN,TOP) FILES +PLUSARGS exits non-zero on $error or a failed assertion
SIM_RUN = $(SIM_TOOL) sim --threads 4 --timescale 1ns/1ps --top $(1)

# Gate-level netlists start from X on the kit's cell models, without timing
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# Random two-state start of one module's registers: $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
