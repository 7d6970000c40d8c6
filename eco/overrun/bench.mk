# Bench of release 1.4 on the patched copy under $(REVISION1_SRC)

REVISION1_BENCH := $(BUILD)/revision1/bench
REVISION1_BENCH_BAD := late_clear enable_alone unregistered no_clear core_reset_keeps old_id no_enable on_boundary when_idle
# The revision field's tie cells are instances in the RTL
REVISION1_TIE_CELLS = $(CHECKS)/cells/asap7_lvt.v

# The runs that eco/overrun/runs.txt adds, as eco/overrun/design.py reads them
REVISION1_NEW_RUNS = python3 -c 'import sys; runs = [line.split("\#")[0].strip() for line in open(sys.argv[1])]; \
  print("\n".join(run.replace("$$SRC/", sys.argv[2] + "/") for run in runs if run))' eco/overrun/runs.txt $(REVISION1_SRC)

# $(call revision1_sim,RTL_FILES,MODEL_DIR,PLUSARGS,LOG)
revision1_sim = $(call SIM_RUN,cde_engine_tb) $(1) $(REVISION1_TIE_CELLS) $(2)/ICGx1_ASAP7_75t_R.sv \
  $(2)/fakeram7_2048x39.v $(addprefix $(REVISION1_SRC)/,$(BENCH_FILES)) $(3) > $(4) 2>&1

# $(call revision1_netlist_sim,NETLIST,PLUSARGS,LOG)
revision1_netlist_sim = $(call SIM_NETLIST_RUN,cde_engine_tb) $(CELL_MODELS) $(SRAM_MODEL) $(1) \
  $(addprefix $(REVISION1_SRC)/,$(BENCH_FILES)) $(2) > $(3) 2>&1

# $(call revision1_verdict,TARGET,RUN,LOG,SECONDS) prints the run's verdict
# and counts a pass
revision1_verdict = \
  if grep -q "^BENCH PASS$$" $(3) && ! grep -q "^BENCH FAIL" $(3); then \
    passed=$$((passed + 1)); echo "$(1): $(2): BENCH PASS, $(4) s"; \
  else \
    echo "$(1): $(2): $$(grep -m1 "^BENCH" $(3) || echo no verdict), $(4) s"; \
  fi

.PHONY: revision1-bench revision1-bench-bad revision1-bench-netlist

# Every run of the patched design description on the patched RTL
revision1-bench: $(REVISION1_SRC)/design.json $(REVISION1_TIE_CELLS)
	mkdir -p $(REVISION1_BENCH)/runs
	rtl="$$($(call design_list,$(REVISION1_SRC)/design.json,design["files"]))"; \
	$(call design_list,$(REVISION1_SRC)/design.json,design["bench"]["plusargs"]) > $(REVISION1_BENCH)/runs.txt; \
	total=0; passed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g'); \
	  began=$$(date +%s.%N); \
	  $(call revision1_sim,$$rtl,$(REVISION1_SRC)/rtl/models,$$run,$(REVISION1_BENCH)/runs/$$name.log); \
	  seconds=$$(echo "$$began $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  total=$$((total + 1)); \
	  $(call revision1_verdict,revision1-bench,$$run,$(REVISION1_BENCH)/runs/$$name.log,$$seconds); \
	done < $(REVISION1_BENCH)/runs.txt; \
	echo "revision1-bench: $$passed of $$total runs pass"; \
	test $$total -gt 0 -a $$passed -eq $$total

# The runs that release 1.4 adds, on each broken copy of the patched RTL that
# eco/overrun/make_bad_rtl.py writes and on the release 1.3 RTL. Each copy
# must fail with BENCH FAIL in a run whose error lines name the case that
# make_bad_rtl.py gives for it. A copy that doesn't build or run to its
# verdict fails the target too.
revision1-bench-bad: $(REVISION1_SRC)/design.json $(REVISION1_TIE_CELLS)
	mkdir -p $(REVISION1_BENCH)/bad
	$(REVISION1_NEW_RUNS) > $(REVISION1_BENCH)/new_runs.txt
	test -s $(REVISION1_BENCH)/new_runs.txt || { echo "revision1-bench-bad: no new run"; exit 1; }
	$(call design_list,$(REVISION1_SRC)/design.json,design["bench"]["plusargs"]) > $(REVISION1_BENCH)/runs.txt
	while read -r run; do \
	  grep -qxF -- "$$run" $(REVISION1_BENCH)/runs.txt || { echo "revision1-bench-bad: $$run is not in the design description"; exit 1; }; \
	done < $(REVISION1_BENCH)/new_runs.txt
	for kind in $(REVISION1_BENCH_BAD) release_1_3; do \
	  if [ $$kind = release_1_3 ]; then \
	    dir=$(SPARES_SRC)/rtl; rtl="$$($(call design_list,$(SPARES_SRC)/design.json,design["files"]))"; \
	  else \
	    dir=$(REVISION1_BENCH)/bad/$$kind; \
	    python3 eco/overrun/make_bad_rtl.py $$kind $(REVISION1_SRC)/rtl $$dir || exit 1; \
	    rtl="$$($(call design_list,$(REVISION1_SRC)/design.json,design["files"]) | sed "s|^$(REVISION1_SRC)/rtl/|$$dir/|")"; \
	  fi; \
	  case="$$(python3 eco/overrun/make_bad_rtl.py --case $$kind)" || exit 1; \
	  caught=0; \
	  while read -r run; do \
	    log=$(REVISION1_BENCH)/bad/$$kind.$$(echo "$$run" | sed 's/^+test=//; s/ .*//').log; \
	    $(call revision1_sim,$$rtl,$$dir/models,$$run,$$log); \
	    grep -q "^BENCH" $$log || { echo "revision1-bench-bad: the $$kind copy did not reach a verdict in $$run"; tail -5 $$log; exit 1; }; \
	    if grep -q "^BENCH FAIL" $$log && grep "^ERROR" $$log | grep -qF -- "$$case"; then \
	      caught=1; echo "revision1-bench-bad, $$kind, $$run:"; grep "^ERROR" $$log | grep -m1 -F -- "$$case" | sed 's/^/  /'; \
	    fi; \
	  done < $(REVISION1_BENCH)/new_runs.txt || exit 1; \
	  [ $$caught = 1 ] || { echo "revision1-bench-bad: no new run failed the $$kind copy in the case '$$case'"; exit 1; }; \
	done

# The runs that release 1.4 adds, on a netlist at gate level with the kit's
# cell models: the synthesized patched RTL, or NETLIST=path (the fixed final
# netlist once the flow has written it). The netlist must exist, and is not
# made here, so that a change to the bench alone does not synthesize again.
REVISION1_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(REVISION1_SYNTH)/cde_engine.v)
revision1-bench-netlist: $(REVISION1_SRC)/design.json $(CELL_MODELS)
	test -s $(REVISION1_NETLIST) || { echo "revision1-bench-netlist: no netlist $(REVISION1_NETLIST)"; exit 1; }
	mkdir -p $(REVISION1_BENCH)/netlist
	$(REVISION1_NEW_RUNS) > $(REVISION1_BENCH)/new_runs.txt
	total=0; passed=0; \
	while read -r run; do \
	  log=$(REVISION1_BENCH)/netlist/$$(basename $(REVISION1_NETLIST) .v).$$(echo "$$run" | sed 's/^+test=//; s/ .*//').log; \
	  began=$$(date +%s.%N); \
	  $(call revision1_netlist_sim,$(REVISION1_NETLIST),$$run,$$log); \
	  seconds=$$(echo "$$began $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  total=$$((total + 1)); \
	  $(call revision1_verdict,revision1-bench-netlist,$$run on $(REVISION1_NETLIST),$$log,$$seconds); \
	done < $(REVISION1_BENCH)/new_runs.txt; \
	echo "revision1-bench-netlist: $$passed of $$total runs pass on $(REVISION1_NETLIST)"; \
	test $$total -gt 0 -a $$passed -eq $$total

# The same runs on the release 1.3 final netlist, which has no OVERRUN, must
# fail in the case that make_bad_rtl.py gives for release 1.3
REVISION1_BASE_NETLIST := $(FLOW_WORK)/results/asap7/cde_engine/spares/6_final.v
.PHONY: revision1-bench-netlist-bad
revision1-bench-netlist-bad: $(REVISION1_SRC)/design.json $(CELL_MODELS)
	test -s $(REVISION1_BASE_NETLIST) || { echo "revision1-bench-netlist-bad: no netlist $(REVISION1_BASE_NETLIST)"; exit 1; }
	mkdir -p $(REVISION1_BENCH)/netlist_bad
	$(REVISION1_NEW_RUNS) > $(REVISION1_BENCH)/new_runs.txt
	case="$$(python3 eco/overrun/make_bad_rtl.py --case release_1_3)" || exit 1; \
	caught=0; \
	while read -r run; do \
	  log=$(REVISION1_BENCH)/netlist_bad/release_1_3.$$(echo "$$run" | sed 's/^+test=//; s/ .*//').log; \
	  $(call revision1_netlist_sim,$(REVISION1_BASE_NETLIST),$$run,$$log); \
	  grep -q "^BENCH" $$log || { echo "revision1-bench-netlist-bad: no verdict in $$run"; tail -5 $$log; exit 1; }; \
	  if grep -q "^BENCH FAIL" $$log && grep "^ERROR" $$log | grep -qF -- "$$case"; then \
	    caught=1; echo "revision1-bench-netlist-bad, $$run:"; grep "^ERROR" $$log | grep -m1 -F -- "$$case" | sed 's/^/  /'; \
	  fi; \
	done < $(REVISION1_BENCH)/new_runs.txt || exit 1; \
	[ $$caught = 1 ] || { echo "revision1-bench-netlist-bad: no new run failed the release 1.3 netlist in the case '$$case'"; exit 1; }
