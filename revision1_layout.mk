# Release 1.4 layout: the OVERRUN fix file on the routed release 1.3 database
# through the metal-fix stage, in the flow variant revision1

REVISION1_FIX := flow/metal_fixes/overrun.txt
REVISION1_VARIANT := revision1
REVISION1_RESULTS := $(FLOW_WORK)/results/asap7/cde_engine/$(REVISION1_VARIANT)
REVISION1_LOGS := $(FLOW_WORK)/logs/asap7/cde_engine/$(REVISION1_VARIANT)
REVISION1_CHECK_DIR := $(BUILD)/check/$(REVISION1_VARIANT)
REVISION1_CONFIG := signoff/cde_engine_revision1.toml
REVISION1_LINES := ^(Fix file|Start:|Created|Disconnected|Connected|Net |Routing violations|Instances|Rerouted|Metal fix|After, (slow|fast) corner)

.PHONY: revision1-alone revision1-layout revision1-final revision1-fix-size revision1-fix-size-bad revision1-paths \
  revision1-paths-bad

ifeq ($(SPARES),)
revision1-alone revision1-layout revision1-final revision1-fix-size revision1-fix-size-bad revision1-paths \
  revision1-paths-bad:
	@echo "$@ starts from the release 1.3 layout: make SPARES=1 $@"; exit 1
else

# The patch's change synthesized alone, which the fix file maps onto spares
REVISION1_ALONE := $(BUILD)/revision1/alone
revision1-alone: eco/overrun/alone.sv $(LIBS_MK)
	rm -rf $(REVISION1_ALONE) && mkdir -p $(REVISION1_ALONE)
	LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" DONT_USE_CELLS="$(DONT_USE)" \
	  RTL_FILES="eco/overrun/alone.sv" SYNTH_SDC=sdc/frozen/cde_engine_func.sdc SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_ALONE_RUN) $(REVISION1_ALONE) cde_overrun_alone > $(REVISION1_ALONE)/synth.log 2>&1 \
	  || (tail -20 $(REVISION1_ALONE)/synth.log; exit 1)
	grep -E "_ASAP7_|cells$$" $(REVISION1_ALONE)/cell_usage.txt

# The stage on 1.3's final database
revision1-layout: $(REVISION1_RESULTS)/6_1_fill.odb
$(REVISION1_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/metal_fix.tcl $(REVISION1_FIX)
	test -s $(RESULTS)/6_final.spef -a -s $(RESULTS)/6_final.gds
	rm -f $@
	mkdir -p $(REVISION1_RESULTS) $(REVISION1_LOGS) $(REVISION1_CHECK_DIR)
	$(REPORT) START_DB=$(RESULTS)/6_final.odb FIX_FILE=$(REVISION1_FIX) RESULTS=$(REVISION1_RESULTS) \
	  REPORTS=$(abspath $(REVISION1_CHECK_DIR)) THREADS=$(THREADS) \
	  $(LAYOUT_BATCH) flow/metal_fix.tcl > $(REVISION1_LOGS)/5_4_metal_fix.log 2>&1 \
	  || (grep -E "^METAL FIX STOP" $(REVISION1_LOGS)/5_4_metal_fix.log || tail -30 $(REVISION1_LOGS)/5_4_metal_fix.log; rm -f $@; exit 1)
	grep -E "$(REVISION1_LINES)" $(REVISION1_LOGS)/5_4_metal_fix.log
	cp $(RESULTS)/6_final.sdc $(REVISION1_RESULTS)/6_1_fill.sdc

# Final database, DEF, netlist, parasitics and GDS, as metal-fix writes them
revision1-final: $(REVISION1_RESULTS)/6_final.gds
$(REVISION1_RESULTS)/6_final.gds: $(REVISION1_RESULTS)/6_1_fill.odb flow/final_pre.tcl flow/scripts/gds_dates.py
	cp $(RESULTS)/6_final.sdc $(REVISION1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(REVISION1_VARIANT) do-6_report do-gds
	python3 flow/scripts/gds_dates.py $@
	test -s $(REVISION1_RESULTS)/6_final.def -a -s $(REVISION1_RESULTS)/6_final.v -a -s $(REVISION1_RESULTS)/6_final.spef -a -s $@

# The goal on nets_rerouted must be twice the nets that the fix file names;
# the bad case is a copy of the configuration with the goal raised by two
revision1-fix-size:
	python3 flow/scripts/fix_nets.py $(REVISION1_FIX) --config $(REVISION1_CONFIG)

revision1-fix-size-bad:
	mkdir -p $(REVISION1_CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  match = re.search(r"(figure = \"nets_rerouted\"\nmax = )(\d+)", text); \
	  match or sys.exit("no nets_rerouted goal in " + sys.argv[1]); \
	  open(sys.argv[2], "w").write(text[:match.start(2)] + str(int(match.group(2)) + 2) + text[match.end(2):])' \
	  $(REVISION1_CONFIG) $(REVISION1_CHECK_DIR)/fix_size_bad.toml
	if python3 flow/scripts/fix_nets.py $(REVISION1_FIX) --config $(REVISION1_CHECK_DIR)/fix_size_bad.toml \
	  > $(REVISION1_CHECK_DIR)/fix_size_bad.log 2>&1; then \
	  echo "revision1-fix-size-bad: a goal of twice the named nets plus two passed"; exit 1; fi
	grep "^FAIL" $(REVISION1_CHECK_DIR)/fix_size_bad.log
	if python3 flow/scripts/fix_nets.py tests/metal_fix_bad/forbidden_edit.txt --config $(REVISION1_CONFIG) \
	  > $(REVISION1_CHECK_DIR)/fix_size_unparsed.log 2>&1; then \
	  echo "revision1-fix-size-bad: a fix file with a placement passed"; exit 1; fi
	grep "^FAIL" $(REVISION1_CHECK_DIR)/fix_size_unparsed.log

# Setup at SS and hold at FF on the paths that the fix adds or loads, with
# 1.3's request_data[10:8] clear paths beside the new one, on the flow's
# parasitics and on those of the sign-off run in REVISION1_SIGNOFF_OUT, which
# must be newer than the fixed DEF
REVISION1_SIGNOFF_OUT ?= $(BUILD)/signoff_revision1
REVISION1_PATHS := $(REVISION1_CHECK_DIR)/paths
revision1-paths: $(REVISION1_RESULTS)/6_final.gds
	rm -rf $(REVISION1_PATHS) && mkdir -p $(REVISION1_PATHS)
	for corner in slow:SS fast:FF; do \
	  name=$${corner%:*}; signoff_spef=$(REVISION1_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef; \
	  [ $$signoff_spef -nt $(REVISION1_RESULTS)/6_final.def ] \
	    || { echo "revision1-paths: no sign-off parasitics newer than the fixed DEF at $$signoff_spef"; exit 1; }; \
	  for source in flow:$(REVISION1_RESULTS)/6_final.spef signoff:$$signoff_spef; do \
	    log=$(REVISION1_PATHS)/$${name}_$${source%%:*}.log; \
	    CORNER=$$name CHECK_DB=$(REVISION1_RESULTS)/6_final.odb SPEF=$${source#*:} SDC=$(FUNC_SDC) \
	      LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	      $(LAYOUT_BATCH) flow/scripts/revision1_paths.tcl > $$log 2>&1 \
	      || { grep -E "^(FAIL|revision1_paths)" $$log || tail -5 $$log; exit 1; }; \
	  done; \
	done
	python3 flow/scripts/paths_table.py --output $(REVISION1_CHECK_DIR)/paths.txt \
	  "SS setup, flow=$(REVISION1_PATHS)/slow_flow.log" "SS setup, signoff=$(REVISION1_PATHS)/slow_signoff.log" \
	  "FF hold, flow=$(REVISION1_PATHS)/fast_flow.log" "FF hold, signoff=$(REVISION1_PATHS)/fast_signoff.log"

# On release 1.3's layout the spares are still tied, so the new paths are
# not there and the script must fail
revision1-paths-bad: $(RESULTS)/6_final.gds
	mkdir -p $(REVISION1_CHECK_DIR)
	if CORNER=fast CHECK_DB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(FUNC_SDC) \
	  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_MACRO="$(LIBS_MACRO)" \
	  $(LAYOUT_BATCH) flow/scripts/revision1_paths.tcl > $(REVISION1_CHECK_DIR)/paths_bad.log 2>&1; then \
	  echo "revision1-paths-bad: the paths of the fix were found on release 1.3's layout"; exit 1; fi
	grep -E "^(FAIL|revision1_paths)" $(REVISION1_CHECK_DIR)/paths_bad.log

endif
