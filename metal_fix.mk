# Metal-only fix on the routed release 1.3 database (make SPARES=1 metal-fix):
# the connection changes of METAL_FIX, routed in a flow variant of its own.
# The start is whatever the spares variant's 6_final.odb is at the time.

METAL_FIX ?= flow/metal_fixes/revision_1.txt
METAL_FIX_VARIANT := spares_metal_fix
METAL_FIX_RESULTS := $(FLOW_WORK)/results/asap7/cde_engine/$(METAL_FIX_VARIANT)
METAL_FIX_LOGS := $(FLOW_WORK)/logs/asap7/cde_engine/$(METAL_FIX_VARIANT)
METAL_FIX_CHECK_DIR := $(BUILD)/check/$(METAL_FIX_VARIANT)
METAL_FIX_ENV = $(REPORT) START_DB=$(RESULTS)/6_final.odb FIX_FILE=$(METAL_FIX) RESULTS=$(METAL_FIX_RESULTS) \
  REPORTS=$(abspath $(METAL_FIX_CHECK_DIR)) THREADS=$(THREADS)
METAL_FIX_LINES := ^(Fix file|Start|Disconnected|Connected|Net |Routing violations|Instances|Rerouted|Metal fix|(Before|After), (slow|fast))

.PHONY: metal-fix metal-fix-layout metal-fix-signoff metal-fix-bad

ifeq ($(SPARES),)
metal-fix metal-fix-layout metal-fix-signoff metal-fix-bad:
	@echo "$@ starts from the release 1.3 layout: make SPARES=1 $@"; exit 1
else
metal-fix-layout: $(METAL_FIX_RESULTS)/6_1_fill.odb
$(METAL_FIX_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/metal_fix.tcl $(METAL_FIX)
	test -s $(RESULTS)/6_final.spef -a -s $(RESULTS)/6_final.gds
	rm -f $@
	mkdir -p $(METAL_FIX_RESULTS) $(METAL_FIX_LOGS) $(METAL_FIX_CHECK_DIR)
	$(METAL_FIX_ENV) $(LAYOUT_BATCH) flow/metal_fix.tcl > $(METAL_FIX_LOGS)/5_4_metal_fix.log 2>&1 \
	  || (grep -E "^METAL FIX STOP" $(METAL_FIX_LOGS)/5_4_metal_fix.log || tail -30 $(METAL_FIX_LOGS)/5_4_metal_fix.log; rm -f $@; exit 1)
	grep -E "$(METAL_FIX_LINES)" $(METAL_FIX_LOGS)/5_4_metal_fix.log
	cp $(RESULTS)/6_final.sdc $(METAL_FIX_RESULTS)/6_1_fill.sdc

# Final database, DEF, netlist, parasitics and GDS of the fix
metal-fix: $(METAL_FIX_RESULTS)/6_final.gds
$(METAL_FIX_RESULTS)/6_final.gds: $(METAL_FIX_RESULTS)/6_1_fill.odb flow/final_pre.tcl flow/scripts/gds_dates.py
	cp $(RESULTS)/6_final.sdc $(METAL_FIX_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_FIX_VARIANT) do-6_report do-gds
	python3 flow/scripts/gds_dates.py $@
	test -s $(METAL_FIX_RESULTS)/6_final.def -a -s $(METAL_FIX_RESULTS)/6_final.v -a -s $(METAL_FIX_RESULTS)/6_final.spef -a -s $@

# Frozen layers and cells against release 1.3, and timing
METAL_FIX_SIGNOFF_OUT := $(BUILD)/signoff_metal_fix
METAL_FIX_SIGNOFF_LINES := ^(PASS|FAIL|SIGNOFF|figures)|(pass|fail|error) (base_layers|layer/|setup|hold)
# The frozen check's figures stand in report.json; a run without the goals
# check does not print them
METAL_FIX_FIGURES := python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["checks"]["frozen"]["figures"]; \
  print("frozen figures:", " ".join("%s=%s" % (name, figure["value"]) for name, figure in figures.items()))'
metal-fix-signoff: $(METAL_FIX_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/cde_engine_metal_fix.toml --only frozen,timing --out $(METAL_FIX_SIGNOFF_OUT) -j $(THREADS) -v \
	  > $(BUILD)/signoff_metal_fix.log 2>&1 || status=1; \
	grep -E "$(METAL_FIX_SIGNOFF_LINES)" $(BUILD)/signoff_metal_fix.log; \
	$(METAL_FIX_FIGURES) $(METAL_FIX_SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

# The fix must stop on a change that is not a connection change, on a net
# left with two drivers, on a name that the start lacks, on a new net named
# as one that the start has, on a spare output that drives nothing and on a
# spare input left open; and sign-off's frozen check must fail a copy of the
# fixed layout with one cell moved, one added and a piece of M8 added.
METAL_FIX_BAD_DIR := $(BUILD)/check/$(METAL_FIX_VARIANT)_bad
metal-fix-bad: $(METAL_FIX_RESULTS)/6_final.gds
	rm -rf $(METAL_FIX_BAD_DIR) && mkdir -p $(METAL_FIX_BAD_DIR)
	for case in "forbidden_edit:is not a connection change" "two_drivers:would have 2 drivers" "missing_net:no net" \
	  "net_collision:already exists in the start database" "open_output:driving nothing" "open_input:would be left open"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(METAL_FIX_ENV) FIX_FILE=tests/metal_fix_bad/$$name.txt RESULTS=$(abspath $(METAL_FIX_BAD_DIR)) \
	    REPORTS=$(abspath $(METAL_FIX_BAD_DIR)) $(LAYOUT_BATCH) flow/metal_fix.tcl > $(METAL_FIX_BAD_DIR)/$$name.log 2>&1; then \
	    echo "metal-fix-bad: the fix ran with $$name.txt"; exit 1; fi; \
	  grep -q "^METAL FIX STOP: .*$$expect" $(METAL_FIX_BAD_DIR)/$$name.log \
	    || { echo "metal-fix-bad: the fix did not stop for $$name.txt"; tail -5 $(METAL_FIX_BAD_DIR)/$$name.log; exit 1; }; \
	  echo "metal-fix-bad, $$name:"; grep "^METAL FIX STOP" $(METAL_FIX_BAD_DIR)/$$name.log | sed 's/^/  /'; \
	done
	test ! -e $(METAL_FIX_BAD_DIR)/6_1_fill.odb
	START_DB=$(METAL_FIX_RESULTS)/6_final.odb BAD_DEF=$(abspath $(METAL_FIX_BAD_DIR))/6_final.def \
	  $(LAYOUT_BATCH) tests/metal_fix_bad/edited_layout.tcl > $(METAL_FIX_BAD_DIR)/edited_layout.log 2>&1 \
	  || { tail -5 $(METAL_FIX_BAD_DIR)/edited_layout.log; exit 1; }
	if signoff run signoff/cde_engine_metal_fix.toml -D layout=$(METAL_FIX_BAD_DIR) --only frozen \
	  --out $(BUILD)/signoff_metal_fix_bad -j $(THREADS) > $(METAL_FIX_BAD_DIR)/signoff.log 2>&1; then \
	  echo "metal-fix-bad: sign-off's frozen check passed an edited layout"; exit 1; fi
	grep -q "fail base_layers: 3 changes:.*metal_fix_extra" $(METAL_FIX_BAD_DIR)/signoff.log && grep -q "fail layer/M8: 1 changes: VDD" $(METAL_FIX_BAD_DIR)/signoff.log \
	  || { echo "metal-fix-bad: the frozen check failed for another reason"; tail -20 $(METAL_FIX_BAD_DIR)/signoff.log; exit 1; }
	echo "metal-fix-bad, edited layout:"; grep -E "$(METAL_FIX_SIGNOFF_LINES)" $(METAL_FIX_BAD_DIR)/signoff.log | cut -c1-300 | sed 's/^/  /'
	$(METAL_FIX_FIGURES) $(BUILD)/signoff_metal_fix_bad/report.json | sed 's/^/  /'
endif
