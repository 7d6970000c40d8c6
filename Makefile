# cde_engine: libraries, synthesis, layout and checks; all outputs under build/

include tools/tools.mk

THREADS ?= 8
ROTATORS ?= 1
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= rtl/cde_pkg.sv $(filter-out rtl/cde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LIBS_MK := $(BUILD)/libs/libs.mk
SYNTH_DIR := $(BUILD)/synth/rotators$(ROTATORS)
NETLIST := $(SYNTH_DIR)/cde_engine.v
FLOW_VARIANT := rotators$(ROTATORS)
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/cde_engine/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/cde_engine/$(FLOW_VARIANT)
CHECK_DIR := $(BUILD)/check/$(FLOW_VARIANT)

-include $(LIBS_MK)

# Cells that no step may use: SLVT, the flop without a scan twin, negative-edge
# flops and the half-size cells that the platform keeps out for congestion
DONT_USE := *_SL *_ASAP7_75t_SL DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(DONT_USE)" \
  SYNTH_NETLIST=$(abspath $(NETLIST))

.PHONY: libs synth floorplan place check equiv early ci lock-design-bench clean

# Libraries
libs: $(LIBS_MK)
$(LIBS_MK): flow/scripts/derive_libs.tcl
	tclsh flow/scripts/derive_libs.tcl $(PLATFORM_DIR) $(BUILD)/libs

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(LIBS_MK) $(RTL_FILES) sdc/cde_engine_func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" DONT_USE_CELLS="$(DONT_USE)" \
	  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=sdc/cde_engine_func.sdc SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) $(SYNTH_DIR) $(ROTATORS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	tclsh flow/scripts/unit_cells.tcl $(NETLIST) $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) > $(SYNTH_DIR)/unit_cells.txt
	cat $(SYNTH_DIR)/unit_cells.txt

# Floorplan: macros, pins regions, taps, power grid, scan flops
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(NETLIST) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
    flow/macros.tcl flow/taps.tcl flow/pdn.tcl
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp sdc/cde_engine_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

# Placement: first global placement, scan stitch, pins, timing-driven placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pins.tcl \
    flow/scan_enable_tree.tcl flow/place_outputs.tcl
	$(ORFS) do-place
	mkdir -p $(CHECK_DIR)
	RESULTS=$(RESULTS) LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(CHECK_DIR)/report_place.log 2>&1 \
	  || (tail -30 $(CHECK_DIR)/report_place.log; exit 1)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/check $(BUILD)/equiv
