# Bench of releases 1.5 and 1.6 on the patched copies under $(RELEASE_1_5_SRC) and $(RELEASE_1_6_SRC)

WITHDRAWN_BENCH := $(BUILD)/withdrawn/bench
WITHDRAWN_BENCH_BAD := unpatched one_edge
# The metal revision field's tie cells are instances in the release 1.5 RTL.
# The grade's RTL has none.
WITHDRAWN_TIE_CELLS = $(CHECKS)/cells/asap7_lvt.v

# Each release as RELEASE:PATCHED_COPY:BASE:TIE_CELLS
WITHDRAWN_RELEASES = 1.5:$(RELEASE_1_5_SRC):$(REVISION1_SRC):$(WITHDRAWN_TIE_CELLS) 1.6:$(RELEASE_1_6_SRC):$(GRADE_SRC):

# $(call withdrawn_sim,SOURCE,RTL_FILES,TIE_CELLS,MODEL_DIR,PLUSARGS,LOG)
withdrawn_sim = $(call SIM_RUN,cde_engine_tb) $(2) $(3) $(4)/ICGx1_ASAP7_75t_R.sv $(4)/fakeram7_2048x39.v \
  $(addprefix $(1)/,$(BENCH_FILES)) $(5) > $(6) 2>&1

.PHONY: withdrawn-bench withdrawn-bench-bad

# The withdrawn test on the patched RTL of both releases
withdrawn-bench: $(RELEASE_1_5_SRC)/design.json $(RELEASE_1_6_SRC)/design.json $(WITHDRAWN_TIE_CELLS)
	mkdir -p $(WITHDRAWN_BENCH)
	status=0; \
	for spec in $(WITHDRAWN_RELEASES); do \
	  set -- $$(echo $$spec | tr : ' '); release=$$1; patched=$$2; cells=$$4; \
	  log=$(WITHDRAWN_BENCH)/release_$$release.log; \
	  rtl="$$($(call design_list,$$patched/design.json,design["files"]))"; \
	  began=$$(date +%s.%N); \
	  $(call withdrawn_sim,$$patched,$$rtl,$$cells,$$patched/rtl/models,+test=withdrawn,$$log); \
	  seconds=$$(echo "$$began $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  echo "withdrawn-bench: release $$release: $$(grep -m1 "^BENCH" $$log || echo no verdict), $$seconds s"; \
	  grep -q "^BENCH PASS$$" $$log && ! grep -q "^BENCH FAIL" $$log || status=1; \
	done; \
	exit $$status

# The withdrawn test on broken copies of each release's patched RTL: one with
# cde_registers.sv from the release it is built on, from before the fix, and
# those that eco/withdrawn/make_bad_rtl.py writes. Each copy must end in BENCH
# FAIL with an error line that names the case that make_bad_rtl.py gives for
# it. A copy that doesn't build or reach a verdict fails the target too.
withdrawn-bench-bad: $(RELEASE_1_5_SRC)/design.json $(RELEASE_1_6_SRC)/design.json $(WITHDRAWN_TIE_CELLS)
	mkdir -p $(WITHDRAWN_BENCH)/bad
	status=0; \
	for spec in $(WITHDRAWN_RELEASES); do \
	  set -- $$(echo $$spec | tr : ' '); release=$$1; patched=$$2; base=$$3; cells=$$4; \
	  for kind in $(WITHDRAWN_BENCH_BAD); do \
	    dir=$(WITHDRAWN_BENCH)/bad/release_$$release.$$kind; \
	    if [ $$kind = unpatched ]; then \
	      rm -rf $$dir && cp -r $$patched/rtl $$dir && cp $$base/rtl/cde_registers.sv $$dir/ || exit 1; \
	      if cmp -s $$dir/cde_registers.sv $$patched/rtl/cde_registers.sv; then \
	        echo "withdrawn-bench-bad: cde_registers.sv of $$base is the patched one"; exit 1; \
	      fi; \
	    else \
	      python3 eco/withdrawn/make_bad_rtl.py $$kind $$patched/rtl $$dir || exit 1; \
	    fi; \
	    case="$$(python3 eco/withdrawn/make_bad_rtl.py --case $$kind)" || exit 1; \
	    rtl="$$($(call design_list,$$patched/design.json,design["files"]) | sed "s|^$$patched/rtl/|$$dir/|")"; \
	    $(call withdrawn_sim,$$patched,$$rtl,$$cells,$$dir/models,+test=withdrawn,$$dir.log); \
	    if ! grep -q "^BENCH" $$dir.log; then \
	      echo "withdrawn-bench-bad: the $$kind copy of release $$release did not reach a verdict"; \
	      tail -5 $$dir.log; status=1; \
	    elif grep -q "^BENCH FAIL" $$dir.log && grep "^ERROR" $$dir.log | grep -qF -- "$$case"; then \
	      echo "withdrawn-bench-bad, release $$release, $$kind:"; \
	      grep "^ERROR" $$dir.log | grep -m1 -F -- "$$case" | sed 's/^/  /'; \
	    else \
	      echo "withdrawn-bench-bad: the $$kind copy of release $$release did not fail in the case '$$case'" \
	        "($$(grep -m1 "^BENCH" $$dir.log))"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
