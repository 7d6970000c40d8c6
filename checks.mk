# Checks of our own beside sign-off: scan shift, four-state reset, reset paths, Vt mix, clock tree, placed size

include tools/sim.mk

CELL_MODELS := $(CHECKS)/cells/asap7_rvt.v $(CHECKS)/cells/asap7_lvt.v
SRAM_MODEL := rtl/models/fakeram7_2048x39.v
STITCH_LOG := $(LOGS)/3_1_place_gp_skip_io.log
CELL_LEFS = $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LIBS_MACRO_LEF)
LATER_DBS = $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)
MODEL_DEFAULTS = $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import cde_model as m; print("+scale=%06X +shift=%X" % (m.SCALE_DEFAULT, m.SHIFT_DEFAULT))')

.PHONY: checks checks-bad scan-sim xcheck reset-paths review-bad vt-mix clock-report place-summary clock-pair margins margins-placed timing-sessions unit mutant-proofs random-start

# Model self-checks and the unit benches
unit:
	python3 model/test_model.py
	for bench in tests/unit/*/run.sh; do sh $$bench || exit 1; done

checks: scan-sim xcheck reset-paths vt-mix clock-report place-summary clock-pair sram-hold

# The top-level bench must fail each broken copy of the RTL that
# tests/review/make_variant.py writes for the second review's cases, in the
# run that covers the case: its verdict line must read BENCH FAIL. A variant
# that doesn't build or run to its verdict fails the target too.
REVIEW_DIR := $(BUILD)/review
BENCH_FILES := tb/cde_axi_master.sv tb/cde_scoreboard.sv tb/cde_engine_tb.sv
review-bad:
	mkdir -p $(REVIEW_DIR)
	for case in stale:config_resets bvalid:response mask:saturation; do \
	  kind=$${case%%:*}; test=$${case#*:}; dir=$(REVIEW_DIR)/$$kind; \
	  python3 tests/review/make_variant.py $$kind rtl $$dir || exit 1; \
	  $(call SIM_RUN,cde_engine_tb) $$dir/cde_pkg.sv $$(ls $$dir/*.sv | grep -v cde_pkg.sv) \
	    $$dir/models/ICGx1_ASAP7_75t_R.sv $$dir/models/fakeram7_2048x39.v $(BENCH_FILES) +test=$$test \
	    > $$dir.log 2>&1; \
	  if grep -q "^BENCH PASS" $$dir.log; then echo "review-bad: the bench passed the $$kind variant in test=$$test"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$dir.log || { echo "review-bad: the $$kind variant did not reach a verdict"; tail -5 $$dir.log; exit 1; }; \
	  echo "review-bad, $$kind variant, test=$$test:"; grep -m3 "^ERROR" $$dir.log | sed 's/^/  /'; \
	done

# Reset pins reach only their synchronizers, in functional mode, on the placed
# database (its bad input is in check-bad)
reset-paths: $(RESULTS)/3_place.odb
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/check_reset_paths.tcl > $(CHECK_DIR)/reset_paths.log 2>&1 \
	  || (grep -E "^(FAIL|reset_paths)" $(CHECK_DIR)/reset_paths.log; exit 1)
	grep -E "^reset_paths" $(CHECK_DIR)/reset_paths.log

# Cell models: the kit ships RVT only, and LVT cells differ in name alone
$(CHECKS)/cells/asap7_rvt.v:
	mkdir -p $(@D)
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v > $@
$(CHECKS)/cells/asap7_lvt.v: $(CHECKS)/cells/asap7_rvt.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Scan shift through every chain of the placed netlist, and of the final one
# once the flow has written it. The chain trace and the simulation both run,
# and either failing fails the target.
SCAN_NETLISTS ?= $(RESULTS)/3_place.v $(wildcard $(RESULTS)/6_final.v)

# scan_sim NETLIST LABEL
define scan_sim
	mkdir -p $(CHECKS)/scan; \
	status=0; \
	python3 signoff/scripts/scan_chains.py $(1) --stitch-log $(STITCH_LOG) --table $(CHECKS)/scan/$(2).hex \
	  > $(CHECKS)/scan/$(2)_trace.log 2>&1 || status=1; \
	cat $(CHECKS)/scan/$(2)_trace.log; \
	$(call SIM_NETLIST_RUN,tb_scan_shift) $(CELL_MODELS) $(SRAM_MODEL) $(1) tests/scan/tb_scan_shift.sv \
	  +chains=$(CHECKS)/scan/$(2).hex > $(CHECKS)/scan/$(2)_sim.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|scan shift)" $(CHECKS)/scan/$(2)_sim.log; \
	grep -q "^PASS scan shift" $(CHECKS)/scan/$(2)_sim.log || status=1; \
	exit $$status
endef

define newline


endef

scan-sim: $(CELL_MODELS)
	$(foreach netlist,$(SCAN_NETLISTS),$(call scan_sim,$(netlist),$(basename $(notdir $(netlist))))$(newline))

# Four-state reset check on the RTL, the synthesized and the placed netlist.
# The RTL runs with a clock gate model that passes no edge on an unknown enable.
# xcheck_run LABEL TOP_FILES
define xcheck_run
	mkdir -p $(XCHECK_DIR)
	status=0; \
	$(call SIM_RUN,tb_xcheck) $(2) tests/xcheck/tb_xcheck.sv $(MODEL_DEFAULTS) $(XCHECK_ARGS) > $(XCHECK_DIR)/$(1).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(XCHECK_DIR)/$(1).log | head -5 | sed 's/^/$(1): /'; \
	grep -q "^PASS xcheck" $(XCHECK_DIR)/$(1).log || status=1; \
	exit $$status
endef

XCHECK_DIR ?= $(CHECKS)/xcheck

XCHECK_RTL = tests/xcheck/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL) $(XCHECK_CELLS) $(RTL_FILES)

xcheck: $(CELL_MODELS)
	$(call xcheck_run,rtl,$(XCHECK_RTL))
	$(call xcheck_run,synthesized,-nospecify $(CELL_MODELS) $(SRAM_MODEL) $(NETLIST))
	$(call xcheck_run,placed,-nospecify $(CELL_MODELS) $(SRAM_MODEL) $(RESULTS)/3_place.v)
	$(if $(wildcard $(RESULTS)/6_final.v),$(call xcheck_run,final,-nospecify $(CELL_MODELS) $(SRAM_MODEL) $(RESULTS)/6_final.v))

# Vt mix of the synthesized netlist and of every layout database from placement on
vt-mix:
	mkdir -p $(CHECKS)/vt
	for db in $(RESULTS)/3_place.odb $(LATER_DBS); do \
	  CHECK_DB=$$db MASTERS_OUT=$(CHECKS)/vt/$$(basename $$db .odb).txt $(LAYOUT_BATCH) signoff/scripts/cell_masters.tcl \
	    > $(CHECKS)/vt/$$(basename $$db .odb).log 2>&1 || { tail -5 $(CHECKS)/vt/$$(basename $$db .odb).log; exit 1; }; \
	done
	python3 signoff/scripts/vt_mix.py synthesis=$(NETLIST) \
	  $(foreach db,$(RESULTS)/3_place.odb $(LATER_DBS),$(basename $(notdir $(db)))=$(CHECKS)/vt/$(basename $(notdir $(db))).txt) \
	  --lef $(CELL_LEFS) --macro fakeram7_2048x39 --output $(CHECKS)/vt_mix.rst

# Insertion delay, skew and SRAM clock arrival after the clock tree
clock-report:
	mkdir -p $(CHECKS)
	@if [ ! -f $(RESULTS)/4_cts.odb ]; then \
	  echo "FAIL clock report: the clock tree was not run ($(RESULTS)/4_cts.odb is missing)" | tee $(CHECKS)/clock_report.txt; \
	  exit 1; fi
	status=0; \
	CHECK_DB=$(RESULTS)/4_cts.odb CHECK_SDC=$(RESULTS)/4_cts.sdc LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
	  LIBS_MACRO="$(LIBS_MACRO)" $(LAYOUT_BATCH) signoff/scripts/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1 || status=1; \
	sed -n '/^Clock report/,$$p' $(CHECKS)/clock_report.log > $(CHECKS)/clock_report.txt; \
	cat $(CHECKS)/clock_report.txt; \
	grep -q "^clock_report: slow and fast" $(CHECKS)/clock_report.txt || status=1; \
	exit $$status

# Placed instances against the size target, and utilization by region
place-summary: $(CHECK_DIR)/report_place.log $(CHECK_DIR)/check_floorplan.log
	mkdir -p $(CHECKS)
	python3 signoff/scripts/place_summary.py --report $(CHECK_DIR)/report_place.log \
	  --floorplan $(CHECK_DIR)/check_floorplan.log --output $(CHECKS)/place_summary.txt --target $(PLACE_TARGET)

# Paths between core_clk and cfg_clk, and the margins, on the routed block.
# They read sign-off's parasitics where a sign-off run newer than the final
# DEF left them, and the flow's otherwise.
CLOCK_PAIR_MIN ?= 35
CORNER_SPEF = spef=$(SIGNOFF_OUT)/parasitics/$${corner\#*:}.spef; \
  [ $$spef -nt $(RESULTS)/6_final.def ] || spef=$(RESULTS)/6_final.spef

clock-pair: $(RESULTS)/6_final.gds
	rm -rf $(CHECKS)/clock_pair && mkdir -p $(CHECKS)/clock_pair
	for corner in slow:SS fast:FF; do \
	  name=$${corner%:*}; $(CORNER_SPEF); \
	  CORNER=$$name CHECK_DB=$(RESULTS)/6_final.odb SPEF=$$spef SDC=$(FUNC_SDC) \
	    OUT=$(abspath $(CHECKS)/clock_pair) MIN_SKEW=$(CLOCK_PAIR_MIN) \
	    LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	    $(LAYOUT_BATCH) flow/scripts/clock_pair_skew.tcl > $(CHECKS)/clock_pair/$$name.log 2>&1 \
	    || { grep -E "^(Clock pair|FAIL|clock_pair_skew)" $(CHECKS)/clock_pair/$$name.log; exit 1; }; \
	done
	grep -h -E "^(Clock pair|clock_pair_skew)" $(CHECKS)/clock_pair/slow.log $(CHECKS)/clock_pair/fast.log

# Worst hold into the SRAMs at FF on the final layout, with the SRAM's hold
# check derated as the constraints give it, and again with that check
# tripled, where it must fail
sram-hold: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)/sram_hold
	corner=fast:FF; $(CORNER_SPEF); \
	CORNER=fast CHECK_DB=$(RESULTS)/6_final.odb SPEF=$$spef SDC=$(FUNC_SDC) \
	  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/sram_hold.tcl > $(CHECKS)/sram_hold/fast.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(CHECKS)/sram_hold/fast.log; exit 1; }; \
	grep "^sram_hold" $(CHECKS)/sram_hold/fast.log; \
	{ cat $(FUNC_SDC); echo "set_timing_derate -early -cell_check 3.0 [get_lib_cells */fakeram7_2048x39]"; } \
	  > $(CHECKS)/sram_hold/tripled.sdc; \
	if CORNER=fast CHECK_DB=$(RESULTS)/6_final.odb SPEF=$$spef SDC=$(CHECKS)/sram_hold/tripled.sdc \
	  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/sram_hold.tcl > $(CHECKS)/sram_hold/tripled.log 2>&1; then \
	  echo "sram-hold: passed with the SRAM's hold check tripled"; exit 1; fi; \
	grep -m1 "^FAIL" $(CHECKS)/sram_hold/tripled.log | sed 's/^/sram-hold, hold check tripled: /'

margins: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)/margins
	for corner in slow:SS fast:FF; do \
	  name=$${corner%:*}; $(CORNER_SPEF); \
	  CORNER=$$name CHECK_DB=$(RESULTS)/6_final.odb SPEF=$$spef SDC=$(FUNC_SDC) \
	    LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	    $(LAYOUT_BATCH) flow/scripts/margins.tcl > $(CHECKS)/margins/$$name.log 2>&1 \
	    || { grep -E "^(FAIL|margins)" $(CHECKS)/margins/$$name.log; exit 1; }; \
	  sed -n '/^Margins at/,$$p' $(CHECKS)/margins/$$name.log > $(CHECKS)/margins/$$name.txt; \
	done
	grep -h -E "^(Margins at|Port flops at|margins:)" $(CHECKS)/margins/slow.txt $(CHECKS)/margins/fast.txt

# The final layout's worst slacks in timing sessions set up as the flow's
# and as sign-off's, on the flow's extraction and on sign-off's SPEF, with
# the wires read before or after the constraints (runs/flow_timing_1g.rst)
timing-sessions: $(RESULTS)/6_final.gds
	mkdir -p $(CHECKS)/sessions
	for session in "slow fast:extract:after" "slow fast:extract:before" "slow fast:spef:before" \
	  "slow:extract:before" "fast:extract:before" "slow:spef:before" "fast:spef:before"; do \
	  corners=$${session%%:*}; rest=$${session#*:}; wires=$${rest%%:*}; order=$${rest#*:}; \
	  label=$$(echo "$$corners-$$wires-$$order" | tr ' ' '+'); \
	  CORNERS="$$corners" WIRES=$$wires ORDER=$$order CHECK_DB=$(RESULTS)/6_final.odb SDC=$(FUNC_SDC) \
	    SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef \
	    LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	    $(LAYOUT_BATCH) flow/scripts/timing_sessions.tcl > $(CHECKS)/sessions/$$label.log 2>&1 \
	    || { tail -5 $(CHECKS)/sessions/$$label.log; exit 1; }; \
	  grep "^session " $(CHECKS)/sessions/$$label.log || { echo "timing-sessions: no result in $$label.log"; exit 1; }; \
	done | tee $(CHECKS)/sessions/summary.txt

# Survivors of sign-off's mutant check that no port shows are proved equal to
# the RTL at the ports of their units, and three broken copies must each show
# a difference (tests/mutants/README.rst). A proof without an answer fails.
MUTANT_DIR := $(BUILD)/mutants
mutant-proofs:
	mkdir -p $(MUTANT_DIR)
	for name in 3 90 91 98; do \
	  sh tests/mutants/prove.sh $$name $(MUTANT_DIR)/$$name > $(MUTANT_DIR)/$$name.log 2>&1 \
	    || { cat $(MUTANT_DIR)/$$name.log; exit 1; }; \
	  grep "PROVED" $(MUTANT_DIR)/$$name.log; \
	done
	for name in bin live bank; do \
	  if sh tests/mutants/prove.sh $$name $(MUTANT_DIR)/$$name > $(MUTANT_DIR)/$$name.log 2>&1; then \
	    echo "mutant-proofs: the broken copy $$name proved equal"; exit 1; fi; \
	  grep -q "was asserted in frame" $(MUTANT_DIR)/$$name/proof.log \
	    || { echo "mutant-proofs: no difference found for the broken copy $$name"; cat $(MUTANT_DIR)/$$name.log; exit 1; }; \
	  echo "mutant-proofs, broken copy $$name: $$(grep -o 'asserted in frame [0-9]*' $(MUTANT_DIR)/$$name/proof.log)"; \
	done

# Mutant 101 (u_gate_fft_col not held open in reset) shows only from a start
# state with the engine not busy, which sign-off's all-ones start never gives.
# test=power_up runs from random two-state register values: the RTL must pass
# every seed, and the mutant must fail at least one.
RANDOM_DIR := $(BUILD)/random_start
RANDOM_SEEDS := $(shell seq 1 24)
RTL_SIM_FILES = $(1)/cde_pkg.sv $$(ls $(1)/*.sv | grep -v cde_pkg.sv) $(1)/models/ICGx1_ASAP7_75t_R.sv \
  $(1)/models/fakeram7_2048x39.v $(BENCH_FILES) +test=power_up
random-start:
	rm -rf $(RANDOM_DIR) && mkdir -p $(RANDOM_DIR)
	python3 tests/mutants/make_mutant.py 101 rtl $(RANDOM_DIR)/m101 > /dev/null
	rm -f $(RANDOM_DIR)/m101/cde_register_pair.sv $(RANDOM_DIR)/m101/cde_tail.sv $(RANDOM_DIR)/m101/fakeram_pins.sv
	failed=0; caught=0; \
	for seed in $(RANDOM_SEEDS); do \
	  $(call SIM_RUN,cde_engine_tb) $(call SIM_RANDOM_START,$$seed,cde_engine) $(call RTL_SIM_FILES,rtl) \
	    > $(RANDOM_DIR)/rtl_$$seed.log 2>&1; \
	  grep -q "^BENCH PASS" $(RANDOM_DIR)/rtl_$$seed.log || { echo "random-start: the RTL failed seed $$seed"; failed=1; }; \
	  $(call SIM_RUN,cde_engine_tb) $(call SIM_RANDOM_START,$$seed,cde_engine) $(call RTL_SIM_FILES,$(RANDOM_DIR)/m101) \
	    > $(RANDOM_DIR)/m101_$$seed.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(RANDOM_DIR)/m101_$$seed.log; then caught=$$((caught + 1)); \
	  elif ! grep -q "^BENCH PASS" $(RANDOM_DIR)/m101_$$seed.log; then echo "random-start: mutant 101, seed $$seed, no verdict"; failed=1; fi; \
	done; \
	echo "random-start: the RTL passed $$(grep -l '^BENCH PASS' $(RANDOM_DIR)/rtl_*.log | wc -l) of $(words $(RANDOM_SEEDS)) seeds, mutant 101 failed $$caught"; \
	test $$failed -eq 0 -a $$caught -gt 0

# Every check above must fail on a broken input
checks-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/bad
	for kind in swap cut; do \
	  python3 tests/scan/make_bad_netlist.py $$kind $(RESULTS)/3_place.v $(CHECKS)/bad/scan_$$kind.v || exit 1; \
	  if $(MAKE) -s --no-print-directory scan-sim SCAN_NETLISTS=$(CHECKS)/bad/scan_$$kind.v \
	    > $(CHECKS)/bad/scan_$$kind.log 2>&1; then \
	    echo "scan-sim passed a netlist with scan chains broken ($$kind)"; exit 1; fi; \
	  echo "scan-sim, $$kind:"; grep "FAIL" $(CHECKS)/bad/scan_$$kind.log | sed 's/^/  /'; \
	done
	sed '/u_gate_output (/,/);/ s/\.hold        (core_in_reset)/.hold        (1'"'"'b0)/' rtl/cde_engine.sv > $(CHECKS)/bad/cde_engine.sv
	! cmp -s rtl/cde_engine.sv $(CHECKS)/bad/cde_engine.sv
	if $(MAKE) -s --no-print-directory xcheck XCHECK_DIR=$(CHECKS)/bad/xcheck XCHECK_RTL="$(subst rtl/cde_engine.sv,$(CHECKS)/bad/cde_engine.sv,$(XCHECK_RTL))" \
	  > $(CHECKS)/bad/xcheck.log 2>&1; then \
	  echo "xcheck passed the RTL with u_gate_output closed in reset"; exit 1; fi
	echo "xcheck, u_gate_output closed in reset:"; grep -m4 "FAIL" $(CHECKS)/bad/xcheck.log | sed 's/^/  /'
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SL /' $(NETLIST) > $(CHECKS)/bad/slvt.v
	! cmp -s $(NETLIST) $(CHECKS)/bad/slvt.v
	if python3 signoff/scripts/vt_mix.py synthesis=$(CHECKS)/bad/slvt.v --lef $(CELL_LEFS) --macro fakeram7_2048x39 \
	  --output $(CHECKS)/bad/vt_mix.rst > $(CHECKS)/bad/vt_mix.log 2>&1; then \
	  echo "vt-mix passed a netlist with an SLVT cell"; exit 1; fi
	echo "vt-mix, one SLVT cell:"; grep "FAIL" $(CHECKS)/bad/vt_mix.log | sed 's/^/  /'
	if CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(RESULTS)/3_place.sdc LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" \
	  LIBS_MACRO="$(LIBS_MACRO)" $(LAYOUT_BATCH) signoff/scripts/clock_report.tcl > $(CHECKS)/bad/clock_report.log 2>&1; then \
	  echo "clock_report passed a database without a clock tree"; exit 1; fi
	echo "clock-report, placed database without a tree:"; grep -m3 "FAIL" $(CHECKS)/bad/clock_report.log | sed 's/^/  /'
	for placed in $$(($(PLACE_TARGET) * 6 / 7)) $$(($(PLACE_TARGET) * 8 / 7)); do \
	  printf 'Placed instances: %d (%d without 4440 taps)\n' $$placed $$((placed - 4440)) > $(CHECKS)/bad/report_place_$$placed.log; \
	  if python3 signoff/scripts/place_summary.py --report $(CHECKS)/bad/report_place_$$placed.log \
	    --floorplan $(CHECK_DIR)/check_floorplan.log --output $(CHECKS)/bad/place_summary_$$placed.txt --target $(PLACE_TARGET) \
	    > $(CHECKS)/bad/place_summary_$$placed.log 2>&1; then \
	    echo "place-summary passed $$placed placed instances"; exit 1; fi; \
	  echo "place-summary, $$placed placed instances:"; grep "FAIL" $(CHECKS)/bad/place_summary_$$placed.log | sed 's/^/  /'; \
	done
	(cat $(FUNC_SDC); echo 'set_clock_groups -asynchronous -group core_clk -group cfg_clk') > $(CHECKS)/bad/clock_groups.sdc
	if CORNER=fast CHECK_DB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(CHECKS)/bad/clock_groups.sdc \
	  OUT=$(abspath $(CHECKS)/bad/clock_pair) LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/clock_pair_skew.tcl > $(CHECKS)/bad/clock_pair.log 2>&1; then \
	  echo "clock_pair_skew passed with the two clocks made asynchronous"; exit 1; fi
	echo "clock-pair, clocks made asynchronous:"; grep -m2 "FAIL" $(CHECKS)/bad/clock_pair.log | sed 's/^/  /'
	echo "checks-bad: every check failed on its broken input"

# Worst setup paths of the placed block by class, with estimated wires and
# ideal clocks, to judge the RTL before the clock tree
margins-placed: $(RESULTS)/3_place.odb
	mkdir -p $(CHECKS)/margins
	CORNER=slow CHECK_DB=$(RESULTS)/3_place.odb SPEF=placed SDC=$(FUNC_SDC) \
	  LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/margins.tcl > $(CHECKS)/margins/placed.log 2>&1 \
	  || { grep -E "^(FAIL|margins)" $(CHECKS)/margins/placed.log; tail -5 $(CHECKS)/margins/placed.log; exit 1; }
	sed -n '/^Margins at/,$$p' $(CHECKS)/margins/placed.log > $(CHECKS)/margins/placed.txt
	sed -n '/^Classes of/,/^$$/p' $(CHECKS)/margins/placed.txt
