# cde_engine: libraries, synthesis, layout and checks; all outputs under build/

include tools/tools.mk

THREADS ?= 8
ROTATORS ?= 1
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_10 := rtl/cde_pkg.sv $(filter-out rtl/cde_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Release 1.2, the 1 GHz grade (make GRADE=1g TARGET): the release 1.1 RTL
# with the grade's patches, its own constraints, flow settings and variant
GRADE ?=
GRADE_SRC := $(BUILD)/grade/src
# Release 1.3, the 850 MHz engine with spare cells (make SPARES=1 TARGET): the
# release 1.1 RTL with the metal revision field, laid out again with spare
# islands and release 1.1's pins, in a variant of its own
SPARES ?=
SPARES_SRC := $(BUILD)/spares/src
# Releases 1.5 and 1.6 (make SPARES=1 FIX=1 TARGET, make GRADE=1g FIX=1
# TARGET): the release 1.4 and release 1.2 RTL with the AXI slave acting
# only on transfers that completed at the pins, each laid out again as a new
# base in a variant of its own with the settings of the layout it replaces
FIX ?=
RELEASE_1_5_SRC := $(BUILD)/release_1_5/src
RELEASE_1_6_SRC := $(BUILD)/release_1_6/src
ifneq ($(FIX),)
ifneq ($(FIX),1)
$(error FIX must be empty or 1)
endif
ifeq ($(SPARES)$(GRADE),)
$(error FIX=1 needs SPARES=1, for release 1.5, or GRADE=1g, for release 1.6)
endif
endif
ifneq ($(SPARES),)
ifneq ($(SPARES)$(GRADE),1)
$(error SPARES must be empty or 1, and not given with GRADE)
endif
ifneq ($(FIX),)
SIGNOFF_CONFIG ?= signoff/cde_engine_1_5.toml
LAYOUT_SRC := $(RELEASE_1_5_SRC)
SYNTH_DIR := $(BUILD)/synth/release_1_5
FLOW_VARIANT := release_1_5
CHECKS := $(BUILD)/checks_1_5
SIGNOFF_OUT := $(BUILD)/signoff_1_5
XCHECK_ARGS := +sat_units +id=0CDE0120
FUNC_SDC := sdc/cde_engine_func.sdc
SHIFT_SDC := sdc/cde_engine_shift.sdc
# The STATUS sticky flops go beside the register islands after global
# placement (flow/sticky_flops.tcl)
STICKY_FLOPS_AT_ISLANDS := 1
else
SIGNOFF_CONFIG ?= signoff/cde_engine_spares.toml
LAYOUT_SRC := $(SPARES_SRC)
SYNTH_DIR := $(BUILD)/synth/spares
FLOW_VARIANT := spares
CHECKS := $(BUILD)/checks_spares
SIGNOFF_OUT := $(BUILD)/signoff_spares
XCHECK_ARGS := +sat_units
FUNC_SDC := sdc/frozen/cde_engine_func.sdc
SHIFT_SDC := sdc/frozen/cde_engine_shift.sdc
endif
RTL_FILES := $(LAYOUT_SRC)/rtl/cde_pkg.sv $(filter-out $(LAYOUT_SRC)/rtl/cde_pkg.sv,$(sort $(patsubst rtl/%,$(LAYOUT_SRC)/rtl/%,$(RTL_10)) $(LAYOUT_SRC)/rtl/cde_metal_revision.sv))
RTL_SOURCES := $(LAYOUT_SRC)/design.json
FLOW_CONFIG := flow/config_spares.mk
PLACE_TARGET := 71000
# The revision field's tie cells are instances in the RTL
XCHECK_CELLS = $(CHECKS)/cells/asap7_lvt.v
FLOORPLAN_DEPS := flow/spares.tcl flow/pins_fixed.tcl flow/pins_1_1.txt
PLACE_DEPS := flow/place_skip_io.tcl
ECO_DEPS := flow/scan_ends.tcl
else ifeq ($(GRADE),1g)
ifneq ($(FIX),)
SIGNOFF_CONFIG ?= signoff/cde_engine_1_6.toml
LAYOUT_SRC := $(RELEASE_1_6_SRC)
SYNTH_DIR := $(BUILD)/synth/release_1_6
FLOW_VARIANT := release_1_6
CHECKS := $(BUILD)/checks_1_6
SIGNOFF_OUT := $(BUILD)/signoff_1_6
XCHECK_ARGS := +sat_units +id=0CDE0130
FLOW_CONFIG := flow/config_1_6.mk
FLOW_CONFIG_BASE := flow/config_1g.mk
FLOORPLAN_DEPS := flow/config_1g.mk flow/pins_fixed.tcl flow/pins_1_2.txt
PLACE_DEPS := flow/place_skip_io.tcl
# The hold ECO keeps 12 ps at the input port flops, 2 ps over the other
# ends, against the 10 ps that the integration notes promise there
PORT_HOLD_UNCERTAINTY := 10
PORT_LVT_FIRST := 1
FUNC_SDC := sdc/cde_engine_1g_func.sdc
SHIFT_SDC := sdc/cde_engine_shift.sdc
SYNTH_SDC := $(BUILD)/release_1_6/synth.sdc
else
SIGNOFF_CONFIG ?= signoff/cde_engine_1g.toml
LAYOUT_SRC := $(GRADE_SRC)
SYNTH_DIR := $(BUILD)/synth/grade1g
FLOW_VARIANT := grade1g
CHECKS := $(BUILD)/checks_1g
SIGNOFF_OUT := $(BUILD)/signoff_1g
XCHECK_ARGS := +sat_units
FLOW_CONFIG := flow/config_1g.mk
FUNC_SDC := sdc/frozen/cde_engine_1g_func.sdc
SHIFT_SDC := sdc/frozen/cde_engine_shift.sdc
SYNTH_SDC := $(BUILD)/grade/synth.sdc
endif
RTL_FILES := $(patsubst rtl/%,$(LAYOUT_SRC)/rtl/%,$(RTL_10))
RTL_SOURCES := $(LAYOUT_SRC)/design.json
PLACE_TARGET := 79000
SYNTH_EFFORT := high
ECO_CONSTANT_NET_SLEW := 1
else ifeq ($(GRADE),)
SIGNOFF_CONFIG ?= signoff/cde_engine.toml
RTL_FILES ?= $(RTL_10)
RTL_SOURCES = $(RTL_FILES)
FUNC_SDC := sdc/frozen/cde_engine_func.sdc
SHIFT_SDC := sdc/frozen/cde_engine_shift.sdc
FLOW_CONFIG := flow/config.mk
SYNTH_DIR := $(BUILD)/synth/rotators$(ROTATORS)
FLOW_VARIANT := rotators$(ROTATORS)
CHECKS := $(BUILD)/checks
PLACE_TARGET := 70000
else
$(error GRADE must be empty, for release 1.0, or 1g)
endif

SYNTH_SDC ?= $(FUNC_SDC)
SYNTH_EFFORT ?= medium
LIBS_MK := $(BUILD)/libs/libs.mk
NETLIST := $(SYNTH_DIR)/cde_engine.v
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/cde_engine/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/cde_engine/$(FLOW_VARIANT)
CHECK_DIR := $(BUILD)/check/$(FLOW_VARIANT)

-include $(LIBS_MK)

# Cells that no step may use: SLVT, the flop without a scan twin, negative-edge
# flops and the half-size cells that the platform keeps out for congestion
DONT_USE := *_SL *_ASAP7_75t_SL DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*

REPORT = RESULTS=$(RESULTS) SDC=$(FUNC_SDC) LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
  PARASITICS_BEFORE_SDC=$(call FLOW_SETTING,PARASITICS_BEFORE_SDC)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS="$(DONT_USE)" \
  SYNTH_NETLIST=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) STICKY_FLOPS_AT_ISLANDS=$(STICKY_FLOPS_AT_ISLANDS)

.PHONY: libs synth floorplan place cts route eco final picture-route signoff check check-bad equiv early congestion picture ci clean

# Libraries
libs: $(LIBS_MK)
$(LIBS_MK): flow/scripts/derive_libs.tcl
	tclsh flow/scripts/derive_libs.tcl $(PLATFORM_DIR) $(BUILD)/libs

# Synthesis
# The grade's synthesis reads its functional constraints with a setup margin.
$(BUILD)/grade/synth.sdc: sdc/frozen/cde_engine_1g_func.sdc sdc/cde_engine_1g_synth_margin.sdc
	mkdir -p $(@D)
	cat $^ > $@
$(BUILD)/release_1_6/synth.sdc: sdc/cde_engine_1g_func.sdc sdc/cde_engine_1g_synth_margin.sdc
	mkdir -p $(@D)
	cat $^ > $@

synth: $(NETLIST)
$(NETLIST): $(LIBS_MK) $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SDC) tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" DONT_USE_CELLS="$(DONT_USE)" \
	  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) $(SYNTH_DIR) $(ROTATORS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	tclsh flow/scripts/unit_cells.tcl $(NETLIST) $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) > $(SYNTH_DIR)/unit_cells.txt
	cat $(SYNTH_DIR)/unit_cells.txt

# Floorplan: outline, macros, taps, power grid, scan flops
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOW_CONFIG) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/reset_bypass.tcl \
    flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_check.tcl $(FLOORPLAN_DEPS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

# Placement: first global placement, scan stitch, pins, timing-driven placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pins.tcl \
    flow/test_port_buffers.tcl flow/sticky_flops.tcl flow/place_outputs.tcl $(PLACE_DEPS)
	$(ORFS) do-place
	mkdir -p $(CHECK_DIR)
	$(REPORT) STAGE=3_place $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(CHECK_DIR)/report_place.log 2>&1 \
	  || (tail -30 $(CHECK_DIR)/report_place.log; exit 1)

# Clock tree: SRAM clocks on the register tree, repair after the tree
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl
	$(ORFS) do-cts
	mkdir -p $(CHECK_DIR)
	$(REPORT) STAGE=4_cts $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(CHECK_DIR)/report_cts.log 2>&1 \
	  || (tail -30 $(CHECK_DIR)/report_cts.log; exit 1)

# Global and detailed routing
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/route_pre.tcl flow/port_paths.tcl
	$(ORFS) do-route
	mkdir -p $(CHECK_DIR)
	$(REPORT) STAGE=5_route $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(CHECK_DIR)/report_route.log 2>&1 \
	  || (tail -30 $(CHECK_DIR)/report_route.log; exit 1)

# Hold ECO on the routed database: ends under the margin get delay cells, and
# only the nets that changed are routed again. The grade first repairs the
# slew of the scan_en and scan_mode trees.
ECO_HOLD_MARGIN ?= 10
CLOCK_PAIR_SKEW := $(shell sed -n 's/^export CLOCK_PAIR_SKEW = //p' flow/config.mk)
FLOW_SETTING = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG) $(FLOW_CONFIG_BASE))
TIMING_SETTINGS = PARASITICS_BEFORE_SDC=$(call FLOW_SETTING,PARASITICS_BEFORE_SDC) \
  SETUP_SLACK_MARGIN=$(call FLOW_SETTING,SETUP_SLACK_MARGIN) \
  INPUT_PORT_FLOP_CELL=$(call FLOW_SETTING,INPUT_PORT_FLOP_CELL)
ECO_ROUNDS ?= 3
eco: $(RESULTS)/5_eco.odb
$(RESULTS)/5_eco.odb: $(RESULTS)/5_route.odb flow/eco.tcl flow/port_paths.tcl $(ECO_DEPS)
	mkdir -p $(CHECK_DIR) $(LOGS)
	$(REPORT) REPORTS=$(abspath $(CHECK_DIR)) DONT_USE="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ROUNDS=$(ECO_ROUNDS) CLOCK_PAIR_SKEW=$(CLOCK_PAIR_SKEW) ECO_CONSTANT_NET_SLEW=$(ECO_CONSTANT_NET_SLEW) \
	  PORT_HOLD_UNCERTAINTY=$(PORT_HOLD_UNCERTAINTY) PORT_LVT_FIRST=$(PORT_LVT_FIRST) \
	  SCAN_ENDS_NEAR_MEAN=$(call FLOW_SETTING,SCAN_ENDS_NEAR_MEAN) \
	  $(TIMING_SETTINGS) $(LAYOUT_BATCH) flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 \
	  || (tail -30 $(LOGS)/5_4_eco.log; exit 1)
	grep -E "^(Routed|Scan end|Scan ends|After the scan end|ECO round|After round|ECO slew round|After the slew round)" $(LOGS)/5_4_eco.log
	$(REPORT) STAGE=5_eco $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(CHECK_DIR)/report_eco.log 2>&1 \
	  || (tail -30 $(CHECK_DIR)/report_eco.log; exit 1)

# Final database, DEF, netlist, parasitics and the GDS merge. The ECO's
# database takes the place of the stock fill step, which only copies the
# routed one on this platform.
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_eco.odb flow/final_pre.tcl flow/scripts/gds_dates.py
	cp $(RESULTS)/5_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	python3 flow/scripts/gds_dates.py $@
	test -s $(RESULTS)/6_final.def -a -s $(RESULTS)/6_final.v -a -s $@

# Picture of the routed layout
picture-route: $(RESULTS)/6_final.gds
	mkdir -p $(BUILD)/pictures
	DEF=$(RESULTS)/6_final.def PICTURE=$(BUILD)/pictures/route_$(FLOW_VARIANT).png HIDE_SIGNALS=1 \
	  LIBS_TECH_LEF=$(LIBS_TECH_LEF) LIBS_CELL_LEF=$(LIBS_CELL_LEF) LIBS_EXTRA_LEF=$(LIBS_EXTRA_LEF) \
	  LIBS_MACRO_LEF=$(LIBS_MACRO_LEF) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit flow/scripts/picture.tcl

# Every stage from a clean build to GDS for every release, each with its whole
# sign-off and our own checks, and last the comparison of every release's
# views and final DEF with the SHA-256 tables of its notes. Four chains of
# releases that share no stage run side by side: 1.0 and the 1.1 ECO on it,
# the 1 GHz grades 1.2 and 1.6, 1.3 with the 1.4 metal fix on it, and 1.5.
# Each layout runs at THREADS threads, and the whole sign-off runs take turns
# through one lock, so only one runs at a time. The others are held against
# the final DEFs and abstracts of 1.0 and 1.1, so the first chain writes those
# first and the others wait for its marks, and write their own views while
# the sign-off runs of the others hold the lock. The checks run even when a
# sign-off fails, and any failure fails the target. SIGNOFF_FLAGS (--release)
# apply to every release.
SIGNOFF_OUT ?= $(BUILD)/signoff_full
SIGNOFF_SAT_OUT ?= $(BUILD)/signoff_sat
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# $(call signoff_level,CONFIG,OUT,FLAGS) runs one whole sign-off in its turn,
# at 14 jobs (about 25 GB), which leaves room for two layouts beside it
SIGNOFF_JOBS ?= 14
signoff_level = flock $(BUILD)/signoff.lock signoff run $(1) $(3) -j $(SIGNOFF_JOBS) --out $(2) > $(2).log 2>&1 || status=1; \
  tail -40 $(2).log;
# The other chains need the final DEFs of 1.0 and 1.1 for their sign-off's
# frozen checks, and the abstracts of both for their views: the first chain
# marks them when all four are written
BASE_VIEWS_MARK := $(BUILD)/base_views.mark
# $(call wait_mark,MARK,WHAT) waits up to two hours for a mark
wait_mark = for minute in $$(seq 120); do test -e $(1) && break; sleep 60; done; \
  grep -q "^written" $(1) || { echo "the $(2) of releases 1.0 and 1.1 are missing"; status=1; };
RELEASE_CHAINS := release-1-0-1-1 release-1-2-1-6 release-1-3-1-4 release-1-5
.PHONY: $(RELEASE_CHAINS)
signoff:
	$(MAKE) clean
	$(MAKE) libs eco-src eco-cases
	$(MAKE) GRADE=1g grade-src
	$(MAKE) SPARES=1 spares-src revision1-src
	$(MAKE) SPARES=1 FIX=1 release-1-5-src
	$(MAKE) GRADE=1g FIX=1 release-1-6-src
	status=0; pids=""; \
	for chain in $(RELEASE_CHAINS); do \
	  $(MAKE) --no-print-directory $$chain > $(BUILD)/$$chain.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for chain in $(RELEASE_CHAINS); do echo "===== $$chain"; cat $(BUILD)/$$chain.log; done; \
	$(MAKE) SPARES=1 spares-pins-check || status=1; \
	$(MAKE) release-sums release-sums-bad || status=1; \
	exit $$status

release-1-0-1-1:
	status=0; rm -f $(BASE_VIEWS_MARK); \
	{ $(MAKE) final && $(MAKE) eco-final && $(MAKE) handoff && $(MAKE) eco-handoff && echo written > $(BASE_VIEWS_MARK); } \
	  || { echo failed > $(BASE_VIEWS_MARK); status=1; }; \
	$(call signoff_level,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(SIGNOFF_FLAGS)) \
	$(MAKE) check checks || status=1; \
	$(MAKE) eco-synth eco-cases eco-patch-size || status=1; \
	$(call signoff_level,signoff/cde_engine_sat.toml,$(SIGNOFF_SAT_OUT),$(SIGNOFF_FLAGS)) \
	$(MAKE) eco-checks eco-bench || status=1; \
	exit $$status

# Release 1.6 is held against the final DEF and abstract of release 1.2
release-1-2-1-6:
	status=0; \
	$(MAKE) GRADE=1g final || status=1; \
	$(MAKE) GRADE=1g FIX=1 final || status=1; \
	$(call wait_mark,$(BASE_VIEWS_MARK),final layouts and views) \
	$(MAKE) GRADE=1g handoff handoff-bad || status=1; \
	$(MAKE) GRADE=1g FIX=1 handoff handoff-bad || status=1; \
	$(call signoff_level,signoff/cde_engine_1g.toml,$(BUILD)/signoff_1g,$(GRADE_SIGNOFF_FLAGS)) \
	$(MAKE) GRADE=1g check checks margins timing-sessions grade-unit grade-refusal grade-mutant-proofs grade-random-start || status=1; \
	$(call signoff_level,signoff/cde_engine_1_6.toml,$(BUILD)/signoff_1_6,$(GRADE_SIGNOFF_FLAGS)) \
	$(MAKE) GRADE=1g FIX=1 check checks margins timing-sessions grade-unit grade-refusal grade-mutant-proofs \
	  grade-random-start || status=1; \
	exit $$status

release-1-5:
	status=0; \
	$(MAKE) SPARES=1 FIX=1 final || status=1; \
	$(call wait_mark,$(BASE_VIEWS_MARK),final layouts and views) \
	$(MAKE) SPARES=1 FIX=1 handoff handoff-bad || status=1; \
	$(call signoff_level,signoff/cde_engine_1_5.toml,$(BUILD)/signoff_1_5,$(SIGNOFF_FLAGS)) \
	$(MAKE) SPARES=1 FIX=1 check checks margins spare-check spare-check-bad withdrawn-bench withdrawn-bench-bad \
	  release-1-5-mutant-proofs release-1-5-random-start || status=1; \
	exit $$status

release-1-3-1-4:
	status=0; \
	$(MAKE) SPARES=1 final || status=1; \
	$(MAKE) SPARES=1 revision1-final revision1-synth || status=1; \
	$(call wait_mark,$(BASE_VIEWS_MARK),final layouts and views) \
	$(MAKE) SPARES=1 handoff handoff-bad || status=1; \
	$(MAKE) SPARES=1 $(REVISION1_HANDOFF) || status=1; \
	$(call signoff_level,signoff/cde_engine_spares.toml,$(BUILD)/signoff_spares,$(SIGNOFF_FLAGS)) \
	$(MAKE) SPARES=1 check checks margins spare-check spare-check-bad || status=1; \
	$(MAKE) SPARES=1 metal-fix metal-fix-signoff metal-fix-bad || status=1; \
	$(call signoff_level,signoff/cde_engine_revision1.toml,$(BUILD)/signoff_revision1,$(SIGNOFF_FLAGS)) \
	$(MAKE) SPARES=1 $(REVISION1_CHECKS) || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
check: $(RESULTS)/3_place.odb
	mkdir -p $(CHECK_DIR)
	RESULTS=$(RESULTS) FLOW_CONFIG="$(FLOW_CONFIG) $(FLOW_CONFIG_BASE)" CHECK_DB=$(RESULTS)/3_place.odb \
	  $(LAYOUT_BATCH) flow/scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1 \
	  || (grep -E "^(FAIL|ok)|check_floorplan" $(CHECK_DIR)/check_floorplan.log; exit 1)
	grep -E "^(FAIL|ok)|check_floorplan" $(CHECK_DIR)/check_floorplan.log

# The checks must catch a bad floorplan (bank 1 of u_ct2 turned to face its
# pair), a constraint that matches nothing and a core reset that skips its
# retiming flops
check-bad: $(RESULTS)/3_place.odb
	mkdir -p $(CHECK_DIR)
	RESULTS=$(RESULTS) BAD_DB=$(abspath $(CHECK_DIR))/bad.odb \
	  $(LAYOUT_BATCH) tests/cases/floorplan_bad/make_bad.tcl > $(CHECK_DIR)/make_bad.log 2>&1
	if RESULTS=$(RESULTS) FLOW_CONFIG="$(FLOW_CONFIG) $(FLOW_CONFIG_BASE)" CHECK_DB=$(CHECK_DIR)/bad.odb \
	  $(LAYOUT_BATCH) flow/scripts/check_floorplan.tcl > $(CHECK_DIR)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -E "^FAIL" $(CHECK_DIR)/check_bad.log
	if $(REPORT) STAGE=3_place SDC=tests/cases/sdc_bad/unmatched.sdc \
	  $(LAYOUT_BATCH) flow/scripts/report_place.tcl > $(CHECK_DIR)/report_bad.log 2>&1; then \
	  echo "report_place passed a constraint that matches nothing"; exit 1; fi
	grep -E "^FAIL" $(CHECK_DIR)/report_bad.log
	RESULTS=$(RESULTS) BAD_DB=$(abspath $(CHECK_DIR))/reset_bad.odb \
	  $(LAYOUT_BATCH) tests/cases/reset_bad/make_bad.tcl > $(CHECK_DIR)/make_reset_bad.log 2>&1 \
	  || (tail -5 $(CHECK_DIR)/make_reset_bad.log; exit 1)
	if CHECK_DB=$(CHECK_DIR)/reset_bad.odb SDC=$(FUNC_SDC) LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/check_reset_paths.tcl > $(CHECK_DIR)/reset_paths_bad.log 2>&1; then \
	  echo "check_reset_paths passed a core reset that skips its retiming flops"; exit 1; fi
	grep -E "^(FAIL|reset_paths)" $(CHECK_DIR)/reset_paths_bad.log | tail -4

# Equivalence of the placed netlist with the RTL
equiv: $(RESULTS)/3_place.odb
	RTL_FILES="$(RTL_FILES)" LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(EQUIV_RUN) $(BUILD)/equiv/$(FLOW_VARIANT) $(RESULTS)/3_place.v $(SYNTH_DIR)/stages $(ROTATORS) $(THREADS)

# Sign-off's early checks on the placed DEF
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# Trial global route of the placed design, for congestion
congestion: $(RESULTS)/3_place.odb
	mkdir -p $(CHECK_DIR)
	RESULTS=$(RESULTS) CHECK_DIR=$(abspath $(CHECK_DIR)) LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/trial_route.tcl > $(CHECK_DIR)/trial_route.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/trial_route.log; exit 1)
	grep -A9 "^Layer .*Resource" $(CHECK_DIR)/trial_route.log

# Picture of the placed layout
picture: $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/pictures
	DEF=$(RESULTS)/3_place.def PICTURE=$(BUILD)/pictures/place_$(FLOW_VARIANT).png \
	  LIBS_TECH_LEF=$(LIBS_TECH_LEF) LIBS_CELL_LEF=$(LIBS_CELL_LEF) LIBS_EXTRA_LEF=$(LIBS_EXTRA_LEF) \
	  LIBS_MACRO_LEF=$(LIBS_MACRO_LEF) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit flow/scripts/picture.tcl

# Everything that CI runs: sign-off's source checks, the unit benches, the
# broken RTL copies, the mutant proofs, the random-start run, the release 1.1
# and 1 GHz grade patches with their sign-off source checks and the grade's
# unit and refusal benches, the release 1.4 patch with its bench and the
# bench's broken copies, the patches of releases 1.5 and 1.6 with their
# sign-off source checks, the withdrawn test and its broken copies and the
# refusal bench of 1.6, beside the layouts of releases 1.0, 1.2, 1.3, 1.5 and
# 1.6 through placement, each with its floorplan and reset path checks, and
# with the equivalence check and sign-off's early checks on all but 1.3
ci:
	mkdir -p $(BUILD)
	$(MAKE) eco-src eco-cases
	$(MAKE) GRADE=1g grade-src
	$(MAKE) SPARES=1 spares-src revision1-src
	$(MAKE) SPARES=1 FIX=1 release-1-5-src
	$(MAKE) GRADE=1g FIX=1 release-1-6-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j 6 \
	  > $(BUILD)/signoff_ci.log 2>&1 & function_checks=$$!; \
	$(MAKE) unit review-bad mutant-proofs random-start > $(BUILD)/unit.log 2>&1 & unit_tests=$$!; \
	{ signoff run signoff/cde_engine_sat.toml --only lock,design,bench --out $(BUILD)/signoff_sat_ci -j 3 \
	  && signoff run signoff/cde_engine_1g.toml --only lock,design,bench --out $(BUILD)/signoff_1g_ci -j 3 \
	  && signoff run signoff/cde_engine_spares.toml --only lock,design,bench --out $(BUILD)/signoff_spares_ci -j 3 \
	  && signoff run signoff/cde_engine_revision1.toml --only lock,design,bench --out $(BUILD)/signoff_revision1_ci -j 3 \
	  && $(MAKE) SPARES=1 revision1-bench revision1-bench-bad \
	  && $(MAKE) GRADE=1g grade-unit grade-refusal grade-refusal-bad grade-random-start \
	  && signoff run signoff/cde_engine_1_5.toml --only lock,design,bench --out $(BUILD)/signoff_1_5_ci -j 3 \
	  && signoff run signoff/cde_engine_1_6.toml --only lock,design,bench --out $(BUILD)/signoff_1_6_ci -j 3 \
	  && $(MAKE) SPARES=1 FIX=1 withdrawn-bench withdrawn-bench-bad \
	  && $(MAKE) GRADE=1g FIX=1 grade-refusal; } \
	  > $(BUILD)/release_checks_ci.log 2>&1 & release_checks=$$!; \
	$(MAKE) GRADE=1g place check check-bad reset-paths equiv early > $(BUILD)/grade_layout_ci.log 2>&1 & grade_layout=$$!; \
	$(MAKE) SPARES=1 place check reset-paths spare-check-placed spare-check-bad > $(BUILD)/spares_layout_ci.log 2>&1 & spares_layout=$$!; \
	$(MAKE) SPARES=1 FIX=1 place check reset-paths spare-check-placed equiv early > $(BUILD)/release_1_5_layout_ci.log 2>&1 & layout_1_5=$$!; \
	$(MAKE) GRADE=1g FIX=1 place check reset-paths equiv early > $(BUILD)/release_1_6_layout_ci.log 2>&1 & layout_1_6=$$!; \
	layout=0; $(MAKE) place check check-bad reset-paths equiv early || layout=1; \
	wait $$function_checks; function=$$?; \
	wait $$unit_tests; unit=$$?; \
	wait $$release_checks; release=$$?; \
	wait $$grade_layout; grade=$$?; \
	wait $$spares_layout; spares=$$?; \
	wait $$layout_1_5; fix_1_5=$$?; \
	wait $$layout_1_6; fix_1_6=$$?; \
	cat $(BUILD)/unit.log $(BUILD)/signoff_ci.log $(BUILD)/release_checks_ci.log $(BUILD)/grade_layout_ci.log \
	  $(BUILD)/spares_layout_ci.log $(BUILD)/release_1_5_layout_ci.log $(BUILD)/release_1_6_layout_ci.log; \
	failed=$$(( (function != 0) + (unit != 0) + (release != 0) + (layout != 0) + (grade != 0) + (spares != 0) \
	  + (fix_1_5 != 0) + (fix_1_6 != 0) )); \
	echo "ci: $$(( 8 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/check $(BUILD)/equiv $(BUILD)/eco $(BUILD)/grade $(BUILD)/spares \
	  $(BUILD)/revision1
include checks.mk
include handoff.mk
include eco.mk
include grade.mk
include revision1.mk
include withdrawn.mk
include eco/withdrawn/bench.mk
include spares.mk
include spares_checks.mk
include metal_fix.mk
include tests/grade/bench.mk
include tests/mutants/grade.mk
include tests/mutants/release_1_5.mk
