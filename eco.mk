# Release 1.1: SAT_UNITS as an ECO on the routed 1.0 database. The 1.0 sources
# stay as they are; the patches in eco/ are applied to a copy under build/.

ECO_NAME := sat_units
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Patched copy of the RTL, bench, model and design description
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/relocate_design.py design.json $(RTL_10) $(wildcard rtl/models/*) \
    $(wildcard tb/*.sv) $(wildcard model/*.py) $(shell find tests/cases -type f)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	mv $(ECO_SRC)/design.json $(ECO_SRC)/design_source.json
	python3 eco/relocate_design.py $(ECO_SRC)/design_source.json $@ $(ECO_SRC)

# Synthesis of the patched RTL: sign-off compares the ECO's netlist with it
ECO_SYNTH := $(BUILD)/eco/synth
ECO_RTL = $(ECO_SRC)/rtl/cde_pkg.sv $(filter-out $(ECO_SRC)/rtl/cde_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/cde_engine.v
$(ECO_SYNTH)/cde_engine.v: $(ECO_SRC)/design.json $(LIBS_MK) sdc/frozen/cde_engine_func.sdc tools/synth.tcl
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" DONT_USE_CELLS="$(DONT_USE)" \
	  RTL_FILES="$(ECO_RTL)" SYNTH_SDC=sdc/frozen/cde_engine_func.sdc SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_RUN) $(ECO_SYNTH) $(ROTATORS) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -30 $(ECO_SYNTH)/synth.log; exit 1)

# The ECO on the routed 1.0 database, in a flow variant of its own. It starts
# only if the rebuilt 1.0 DEF and netlist match the release notes.
ECO_VARIANT := sat_units
ECO_RESULTS := $(FLOW_WORK)/results/asap7/cde_engine/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/cde_engine/$(ECO_VARIANT)
ECO_CHECK_DIR := $(BUILD)/check/$(ECO_VARIANT)
ECO_START := $(RESULTS)/6_final.odb
FILL_CELLS := $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_ENV = $(REPORT) START_DB=$(ECO_START) RESULTS=$(ECO_RESULTS) REPORTS=$(abspath $(ECO_CHECK_DIR)) \
  DONT_USE="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CLOCK_PAIR_SKEW=$(CLOCK_PAIR_SKEW) FILL_CELLS="$(FILL_CELLS)" \
  STITCH_LOG=$(STITCH_LOG)

.PHONY: eco-start-check eco-layout eco-final

eco-start-check: $(RESULTS)/6_final.gds
	python3 flow/scripts/eco_start_check.py $(RESULTS)/6_final.def $(RESULTS)/6_final.v doc/release_1_0.rst

eco-layout: $(ECO_RESULTS)/5_eco.odb
$(ECO_RESULTS)/5_eco.odb: $(RESULTS)/6_final.gds flow/eco_sat_units.tcl flow/scripts/eco_start_check.py doc/release_1_0.rst
	$(MAKE) --no-print-directory eco-start-check
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_CHECK_DIR)
	$(ECO_ENV) $(LAYOUT_BATCH) flow/eco_sat_units.tcl > $(ECO_LOGS)/5_4_eco.log 2>&1 \
	  || (grep -E "^ECO STOP" $(ECO_LOGS)/5_4_eco.log || tail -30 $(ECO_LOGS)/5_4_eco.log; exit 1)
	grep -E "^(Found|Clock of|Reset of|STATUS clear|Flag buffers|Scan|Address decode|Added|Placed|Before repair|Repair added|Rerouting|ECO:|After the ECO)" $(ECO_LOGS)/5_4_eco.log

# Final database, DEF, netlist, parasitics and GDS of the ECO variant
eco-final: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_eco.odb flow/final_pre.tcl flow/scripts/gds_dates.py
	cp $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	python3 flow/scripts/gds_dates.py $@
	test -s $(ECO_RESULTS)/6_final.def -a -s $(ECO_RESULTS)/6_final.v -a -s $@

# The ECO's own checks must stop it on a broken start: a unit flag register
# renamed, a sticky flop on a gated leaf, and a DEF that differs from the
# release notes
ECO_BAD_DIR := $(BUILD)/check/$(ECO_VARIANT)_bad
.PHONY: eco-bad
eco-bad: $(RESULTS)/6_final.gds
	mkdir -p $(ECO_BAD_DIR)
	for case in "renamed:register u_ifft_row.sat is missing" "gated:clock gate or logic"; do \
	  bad=$${case%%:*}; expect=$${case#*:}; \
	  START_DB=$(RESULTS)/6_final.odb BAD=$$bad BAD_DB=$(abspath $(ECO_BAD_DIR))/$$bad.odb \
	    $(LAYOUT_BATCH) tests/cases/eco_bad/make_bad.tcl > $(ECO_BAD_DIR)/make_$$bad.log 2>&1 \
	    || { tail -5 $(ECO_BAD_DIR)/make_$$bad.log; exit 1; }; \
	  if $(ECO_ENV) START_DB=$(abspath $(ECO_BAD_DIR))/$$bad.odb RESULTS=$(abspath $(ECO_BAD_DIR)) \
	    $(LAYOUT_BATCH) flow/eco_sat_units.tcl > $(ECO_BAD_DIR)/eco_$$bad.log 2>&1; then \
	    echo "eco-bad: the ECO ran on the $$bad database"; exit 1; fi; \
	  grep -q "^ECO STOP: $$expect" $(ECO_BAD_DIR)/eco_$$bad.log \
	    || { echo "eco-bad: the ECO did not stop for the $$bad database"; tail -5 $(ECO_BAD_DIR)/eco_$$bad.log; exit 1; }; \
	  echo "eco-bad, $$bad:"; grep "^ECO STOP" $(ECO_BAD_DIR)/eco_$$bad.log | sed 's/^/  /'; \
	done
	cp $(RESULTS)/6_final.def $(ECO_BAD_DIR)/6_final.def
	sed -i '1s/^/# edited\n/' $(ECO_BAD_DIR)/6_final.def
	if python3 flow/scripts/eco_start_check.py $(ECO_BAD_DIR)/6_final.def $(RESULTS)/6_final.v doc/release_1_0.rst \
	  > $(ECO_BAD_DIR)/start_check.log 2>&1; then echo "eco-bad: the start check passed an edited DEF"; exit 1; fi
	echo "eco-bad, edited DEF:"; grep "^FAIL" $(ECO_BAD_DIR)/start_check.log | sed 's/^/  /'

# Size of the patch: the logic that it adds, synthesized alone; the ECO's
# goal on cells_added in signoff/cde_engine_sat.toml must be twice this
ECO_ALONE := $(BUILD)/eco/alone
.PHONY: eco-patch-size
eco-patch-size: $(ECO_SRC)/design.json $(LIBS_MK)
	rm -rf $(ECO_ALONE) && mkdir -p $(ECO_ALONE)
	LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" DONT_USE_CELLS="$(DONT_USE)" \
	  RTL_FILES="$(ECO_SRC)/rtl/cde_pkg.sv eco/sat_units_alone.sv" SYNTH_SDC=sdc/frozen/cde_engine_func.sdc SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_ALONE_RUN) $(ECO_ALONE) cde_sat_units_alone > $(ECO_ALONE)/synth.log 2>&1 \
	  || (tail -20 $(ECO_ALONE)/synth.log; exit 1)
	cells=$$(awk '/ cells$$/ {print $$1; exit}' $(ECO_ALONE)/cell_usage.txt); \
	goal=$$(python3 -c 'import tomllib, sys; c = tomllib.load(open("signoff/cde_engine_sat.toml", "rb")); print([g["max"] for g in c["goal"] if g["figure"] == "cells_added"][0])'); \
	test -n "$$cells" || { echo "eco-patch-size: no cell count"; exit 1; }; \
	echo "eco-patch-size: the patch alone is $$cells cells, the goal on cells_added is $$goal"; \
	test "$$goal" -eq $$((2 * cells)) || { echo "eco-patch-size: the goal must be $$((2 * cells))"; exit 1; }

# Our own checks on the ECO's layout: scan shift through every chain of its
# netlist (chain lengths from the ECO's record), the four-state reset
# simulation, reset paths, the clock pair window, the placed size and the Vt
# mix. They call the checks' scripts on the ECO's files directly, because the
# 1.0 targets would rebuild the 1.0 stages first.
ECO_CHECKS := $(BUILD)/checks_sat
.PHONY: eco-checks
eco-checks: $(ECO_RESULTS)/6_final.gds $(CELL_MODELS)
	mkdir -p $(ECO_CHECKS)/scan
	status=0; \
	python3 signoff/scripts/scan_chains.py $(ECO_RESULTS)/6_final.v --stitch-log $(ECO_LOGS)/5_4_eco.log \
	  --table $(ECO_CHECKS)/scan/6_final.hex > $(ECO_CHECKS)/scan/6_final_trace.log 2>&1 || status=1; \
	cat $(ECO_CHECKS)/scan/6_final_trace.log; \
	$(call SIM_NETLIST_RUN,tb_scan_shift) $(CELL_MODELS) $(SRAM_MODEL) $(ECO_RESULTS)/6_final.v tests/scan/tb_scan_shift.sv \
	  +chains=$(ECO_CHECKS)/scan/6_final.hex > $(ECO_CHECKS)/scan/6_final_sim.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|scan shift)" $(ECO_CHECKS)/scan/6_final_sim.log; \
	grep -q "^PASS scan shift" $(ECO_CHECKS)/scan/6_final_sim.log || status=1; \
	exit $$status
	$(call xcheck_run,eco_rtl,tests/xcheck/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(ECO_RTL) +sat_units)
	$(call xcheck_run,eco_final,-nospecify $(CELL_MODELS) $(SRAM_MODEL) $(ECO_RESULTS)/6_final.v +sat_units)
	mkdir -p $(ECO_CHECK_DIR)
	CHECK_DB=$(ECO_RESULTS)/6_final.odb SDC=sdc/frozen/cde_engine_func.sdc LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/check_reset_paths.tcl > $(ECO_CHECK_DIR)/reset_paths.log 2>&1 \
	  || (grep -E "^(FAIL|reset_paths)" $(ECO_CHECK_DIR)/reset_paths.log; exit 1)
	grep -E "^reset_paths" $(ECO_CHECK_DIR)/reset_paths.log
	rm -rf $(ECO_CHECKS)/clock_pair && mkdir -p $(ECO_CHECKS)/clock_pair
	for corner in slow:SS fast:FF; do \
	  name=$${corner%:*}; spef=$(BUILD)/signoff_sat/parasitics/$${corner#*:}.spef; \
	  [ $$spef -nt $(ECO_RESULTS)/6_final.def ] || spef=$(ECO_RESULTS)/6_final.spef; \
	  CORNER=$$name CHECK_DB=$(ECO_RESULTS)/6_final.odb SPEF=$$spef SDC=sdc/frozen/cde_engine_func.sdc \
	    OUT=$(abspath $(ECO_CHECKS)/clock_pair) MIN_SKEW=$(CLOCK_PAIR_MIN) \
	    LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	    $(LAYOUT_BATCH) flow/scripts/clock_pair_skew.tcl > $(ECO_CHECKS)/clock_pair/$$name.log 2>&1 \
	    || { grep -E "^(Clock pair|FAIL|clock_pair_skew)" $(ECO_CHECKS)/clock_pair/$$name.log; exit 1; }; \
	done
	grep -h -E "^(Clock pair|clock_pair_skew)" $(ECO_CHECKS)/clock_pair/slow.log $(ECO_CHECKS)/clock_pair/fast.log
	$(REPORT) RESULTS=$(ECO_RESULTS) STAGE=6_final $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(ECO_CHECK_DIR)/report_place.log 2>&1 \
	  || (tail -30 $(ECO_CHECK_DIR)/report_place.log; exit 1)
	python3 signoff/scripts/place_summary.py --report $(ECO_CHECK_DIR)/report_place.log \
	  --floorplan $(CHECK_DIR)/check_floorplan.log --output $(ECO_CHECKS)/place_summary.txt
	mkdir -p $(ECO_CHECKS)/vt
	CHECK_DB=$(ECO_RESULTS)/6_final.odb MASTERS_OUT=$(ECO_CHECKS)/vt/6_final.txt $(LAYOUT_BATCH) signoff/scripts/cell_masters.tcl \
	  > $(ECO_CHECKS)/vt/6_final.log 2>&1 || { tail -5 $(ECO_CHECKS)/vt/6_final.log; exit 1; }
	python3 signoff/scripts/vt_mix.py synthesis=$(ECO_SYNTH)/cde_engine.v 6_final=$(ECO_CHECKS)/vt/6_final.txt \
	  --lef $(CELL_LEFS) --macro fakeram7_2048x39 --output $(ECO_CHECKS)/vt_mix.rst

# Hand-off views of the ECO, written and checked by the 1.0 scripts. The pin
# table must still equal doc/pin_order.rst, and the Vt table is the ECO's own.
ECO_HANDOFF = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) HANDOFF=$(BUILD)/handoff_sat \
  HANDOFF_BAD=$(BUILD)/handoff_sat_bad RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH) FLOW_VARIANT=$(ECO_VARIANT) \
  VT_DOC=doc/vt_mix_sat.rst HANDOFF_RUN="the release 1.1 ECO layout that make eco-final builds" \
  HANDOFF_TARGET=eco-handoff TABLES_TARGET=eco-handoff-tables
.PHONY: eco-handoff eco-handoff-tables eco-handoff-bad eco-handoff-check
eco-handoff: $(ECO_SYNTH)/cde_engine.v
	$(ECO_HANDOFF) handoff
eco-handoff-tables:
	test -s $(BUILD)/handoff_sat/vt_mix.rst
	cp $(BUILD)/handoff_sat/vt_mix.rst doc/vt_mix_sat.rst
eco-handoff-bad:
	$(ECO_HANDOFF) handoff-bad

# Slack at the registers that the ECO changed, before (1.0) and after, at SS
# for setup and FF for hold, on each layout's own extracted wires
.PHONY: eco-paths
eco-paths: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECKS)/paths
	for layout in 1.0:$(RESULTS) 1.1:$(ECO_RESULTS); do \
	  release=$${layout%%:*}; results=$${layout#*:}; \
	  for corner in slow fast; do \
	    CORNER=$$corner CHECK_DB=$$results/6_final.odb SPEF=$$results/6_final.spef SDC=sdc/frozen/cde_engine_func.sdc \
	      LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	      $(LAYOUT_BATCH) flow/scripts/eco_paths.tcl > $(ECO_CHECKS)/paths/$${release}_$$corner.log 2>&1 \
	      || { grep -E "^(FAIL|Error)" $(ECO_CHECKS)/paths/$${release}_$$corner.log; exit 1; }; \
	    echo "Release $$release:"; sed -n '/^ECO paths/,/^eco_paths/p' $(ECO_CHECKS)/paths/$${release}_$$corner.log; \
	  done; \
	done
include eco/bench.mk
eco-handoff-check:
	$(ECO_HANDOFF) handoff-check
