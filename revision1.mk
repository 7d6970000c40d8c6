# Release 1.4: STATUS.OVERRUN as a metal-only fix of the release 1.3 layout,
# metal revision 1. The patches in eco/overrun/ go onto a copy of release
# 1.3's sources under build/; 1.3's sources, scripts and database stay as
# they are.

REVISION1_SRC := $(BUILD)/revision1/src
REVISION1_PATCHES := $(sort $(wildcard eco/overrun/*.patch))
# The patched RTL in design.json's order, package first, read when a recipe runs
REVISION1_RTL = $$($(call design_list,$(REVISION1_SRC)/design.json,design["files"]) | tr '\n' ' ')

.PHONY: revision1-src revision1-synth

# Patched copy of release 1.3's RTL, bench, model and cases
revision1-src: $(REVISION1_SRC)/design.json
$(REVISION1_SRC)/design.json: $(SPARES_SRC)/design.json $(REVISION1_PATCHES) eco/overrun/design.py eco/overrun/runs.txt
	rm -rf $(REVISION1_SRC) && mkdir -p $(REVISION1_SRC)
	cp -r $(SPARES_SRC)/rtl $(SPARES_SRC)/tb $(SPARES_SRC)/model $(SPARES_SRC)/tests $(REVISION1_SRC)/
	for patch in $(REVISION1_PATCHES); do patch -p1 -s -d $(REVISION1_SRC) < $$patch || exit 1; done
	python3 eco/overrun/design.py $(SPARES_SRC)/design.json $@ $(SPARES_SRC) $(REVISION1_SRC) eco/overrun/runs.txt

# Synthesis of the patched RTL with release 1.3's settings: sign-off compares
# the fixed netlist with it
REVISION1_SYNTH := $(BUILD)/revision1/synth
revision1-synth: $(REVISION1_SYNTH)/cde_engine.v
$(REVISION1_SYNTH)/cde_engine.v: $(REVISION1_SRC)/design.json $(LIBS_MK) sdc/frozen/cde_engine_func.sdc tools/synth.tcl
	rm -rf $(REVISION1_SYNTH) && mkdir -p $(REVISION1_SYNTH)
	LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" DONT_USE_CELLS="$(DONT_USE)" \
	  RTL_FILES="$(REVISION1_RTL)" SYNTH_SDC=sdc/frozen/cde_engine_func.sdc SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	  $(SYNTH_RUN) $(REVISION1_SYNTH) $(ROTATORS) > $(REVISION1_SYNTH)/synth.log 2>&1 \
	  || (tail -30 $(REVISION1_SYNTH)/synth.log; exit 1)
include revision1_layout.mk
include eco/overrun/bench.mk
include revision1_views.mk

# Our own checks on the fixed layout: scan shift through every chain of its
# netlist, which now carries OVERRUN's flops, the four-state reset check on
# the patched RTL, its synthesis and the fixed netlist, the reset paths and
# the clock pair window. They call the scripts on 1.4's files directly,
# because the 1.3 targets would rebuild 1.3's stages first.
REVISION1_CHECKS_DIR := $(BUILD)/checks_revision1
REVISION1_CHECKS := revision1-checks revision1-spare-check revision1-spare-check-bad revision1-fix-size \
  revision1-fix-size-bad revision1-paths revision1-paths-bad revision1-drc-windows revision1-bench revision1-bench-bad \
  revision1-bench-netlist revision1-bench-final revision1-bench-netlist-bad spares-doc-check
.PHONY: revision1-checks
revision1-checks: $(CELL_MODELS)
	test -s $(REVISION1_RESULTS)/6_final.v || { echo "$@: make SPARES=1 revision1-final writes the fixed netlist"; exit 1; }
	mkdir -p $(REVISION1_CHECKS_DIR)/scan
	status=0; \
	python3 signoff/scripts/scan_chains.py $(REVISION1_RESULTS)/6_final.v --stitch-log $(STITCH_LOG) \
	  --table $(REVISION1_CHECKS_DIR)/scan/6_final.hex > $(REVISION1_CHECKS_DIR)/scan/6_final_trace.log 2>&1 || status=1; \
	cat $(REVISION1_CHECKS_DIR)/scan/6_final_trace.log; \
	$(call SIM_NETLIST_RUN,tb_scan_shift) $(CELL_MODELS) $(SRAM_MODEL) $(REVISION1_RESULTS)/6_final.v tests/scan/tb_scan_shift.sv \
	  +chains=$(REVISION1_CHECKS_DIR)/scan/6_final.hex > $(REVISION1_CHECKS_DIR)/scan/6_final_sim.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|scan shift)" $(REVISION1_CHECKS_DIR)/scan/6_final_sim.log; \
	grep -q "^PASS scan shift" $(REVISION1_CHECKS_DIR)/scan/6_final_sim.log || status=1; \
	exit $$status
	$(MAKE) --no-print-directory XCHECK_DIR=$(REVISION1_CHECKS_DIR)/xcheck revision1-xcheck
	mkdir -p $(REVISION1_CHECK_DIR)
	CHECK_DB=$(REVISION1_RESULTS)/6_final.odb SDC=$(FUNC_SDC) LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/check_reset_paths.tcl > $(REVISION1_CHECK_DIR)/reset_paths.log 2>&1 \
	  || (grep -E "^(FAIL|reset_paths)" $(REVISION1_CHECK_DIR)/reset_paths.log; exit 1)
	grep -E "^reset_paths" $(REVISION1_CHECK_DIR)/reset_paths.log
	rm -rf $(REVISION1_CHECKS_DIR)/clock_pair && mkdir -p $(REVISION1_CHECKS_DIR)/clock_pair
	for corner in slow:SS fast:FF; do \
	  name=$${corner%:*}; spef=$(BUILD)/signoff_revision1/parasitics/$${corner#*:}.spef; \
	  [ $$spef -nt $(REVISION1_RESULTS)/6_final.def ] || spef=$(REVISION1_RESULTS)/6_final.spef; \
	  CORNER=$$name CHECK_DB=$(REVISION1_RESULTS)/6_final.odb SPEF=$$spef SDC=$(FUNC_SDC) \
	    OUT=$(abspath $(REVISION1_CHECKS_DIR)/clock_pair) MIN_SKEW=$(CLOCK_PAIR_MIN) \
	    LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	    $(LAYOUT_BATCH) flow/scripts/clock_pair_skew.tcl > $(REVISION1_CHECKS_DIR)/clock_pair/$$name.log 2>&1 \
	    || { grep -E "^(Clock pair|FAIL|clock_pair_skew)" $(REVISION1_CHECKS_DIR)/clock_pair/$$name.log; exit 1; }; \
	done
	grep -h -E "^(Clock pair|clock_pair_skew)" $(REVISION1_CHECKS_DIR)/clock_pair/slow.log $(REVISION1_CHECKS_DIR)/clock_pair/fast.log

.PHONY: revision1-xcheck
revision1-xcheck: $(CELL_MODELS)
	$(call xcheck_run,rtl,tests/xcheck/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(XCHECK_CELLS) $(REVISION1_RTL) +revision=1)
	$(call xcheck_run,synthesized,-nospecify $(CELL_MODELS) $(SRAM_MODEL) $(REVISION1_SYNTH)/cde_engine.v +revision=1)
	$(call xcheck_run,final,-nospecify $(CELL_MODELS) $(SRAM_MODEL) $(REVISION1_RESULTS)/6_final.v +revision=1)

# The fix's wires against the windows that sign-off's DRC ran on, and the
# same script on two equal DEFs, where it must stop
.PHONY: revision1-drc-windows
revision1-drc-windows:
	test -d $(BUILD)/signoff_revision1/drc || { echo "$@: sign-off of cde_engine_revision1 writes $(BUILD)/signoff_revision1/drc"; exit 1; }
	mkdir -p $(REVISION1_CHECKS_DIR)
	$(PYTHON_EXE) flow/scripts/fix_drc_windows.py $(RESULTS)/6_final.def $(REVISION1_RESULTS)/6_final.def \
	  $(BUILD)/signoff_revision1/drc --output $(REVISION1_CHECKS_DIR)/drc_windows.txt
	if $(PYTHON_EXE) flow/scripts/fix_drc_windows.py $(RESULTS)/6_final.def $(RESULTS)/6_final.def \
	  $(BUILD)/signoff_revision1/drc > $(REVISION1_CHECKS_DIR)/drc_windows_bad.log 2>&1; then \
	  echo "$@: two equal DEFs passed"; exit 1; fi
	cat $(REVISION1_CHECKS_DIR)/drc_windows_bad.log

# The runs that release 1.4 adds, at gate level on the fixed netlist
.PHONY: revision1-bench-final
revision1-bench-final:
	$(MAKE) --no-print-directory SPARES=1 revision1-bench-netlist NETLIST=$(REVISION1_RESULTS)/6_final.v

# Picture of the fixed layout: spares left in red, the fix's cells and the
# wires that it routed again in blue
.PHONY: picture-revision1
picture-revision1:
	test -s $(REVISION1_RESULTS)/6_final.def || { echo "$@: make SPARES=1 revision1-final writes the fixed DEF"; exit 1; }
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) flow/scripts/picture_spares.py $(REVISION1_RESULTS)/6_final.def $(BUILD)/pictures/revision1.png \
	  --lef $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) $(LIBS_MACRO_LEF) --used $(REVISION1_FIX) --start $(RESULTS)/6_final.def
