# Bench of release 1.1 on the patched copy under $(ECO_SRC)

ECO_BENCH := $(BUILD)/eco/bench
ECO_BENCH_BAD := status_clear clear_wins swapped old_id reset_okay

# $(call design_list,DESIGN_JSON,EXPRESSION) prints a list from a design
# description, one entry a line
design_list = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join($(2)))' $(1)
ECO_NEW_RUNS = $(call design_list,$(ECO_SRC)/design.json,[run for run in design["bench"]["plusargs"] \
  if run not in json.load(open("design.json"))["bench"]["plusargs"]])

# $(call eco_sim,RTL_FILES,MODEL_DIR,PLUSARGS,LOG)
eco_sim = $(call SIM_RUN,cde_engine_tb) $(1) $(2)/ICGx1_ASAP7_75t_R.sv $(2)/fakeram7_2048x39.v \
  $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) $(3) > $(4) 2>&1

.PHONY: eco-cases eco-bench eco-bench-bad

# The patched generator writes the SAT_UNITS cases and every case's units.hex
# into the patched copy. The release 1.0 cases must come out as committed.
# The stamp lies in the copy, so a new copy is generated again.
eco-cases: $(ECO_SRC)/cases.stamp
$(ECO_SRC)/cases.stamp: $(ECO_SRC)/design.json
	mkdir -p $(ECO_BENCH)
	python3 $(ECO_SRC)/model/gen_vectors.py > $(ECO_BENCH)/gen_vectors.log 2>&1 \
	  || { cat $(ECO_BENCH)/gen_vectors.log; exit 1; }
	grep -E "^(sat_|saturation)" $(ECO_BENCH)/gen_vectors.log
	for case in $$(ls tests/cases); do \
	  test -f tests/cases/$$case/params.hex || continue; \
	  for file in params.hex response.hex input.hex expected.hex README.txt; do \
	    cmp tests/cases/$$case/$$file $(ECO_SRC)/tests/cases/$$case/$$file || exit 1; \
	  done; \
	done
	python3 $(ECO_SRC)/model/test_model.py > $(ECO_BENCH)/test_model.log 2>&1 \
	  || { grep -A20 "^FAIL" $(ECO_BENCH)/test_model.log; exit 1; }
	tail -1 $(ECO_BENCH)/test_model.log
	touch $@

# Every run of the patched design description on the patched RTL
eco-bench: $(ECO_SRC)/cases.stamp
	mkdir -p $(ECO_BENCH)/runs
	rtl="$$($(call design_list,$(ECO_SRC)/design.json,design["files"]))"; \
	$(call design_list,$(ECO_SRC)/design.json,design["bench"]["plusargs"]) > $(ECO_BENCH)/runs.txt; \
	total=0; passed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g'); \
	  $(call eco_sim,$$rtl,$(ECO_SRC)/rtl/models,$$run,$(ECO_BENCH)/runs/$$name.log); \
	  total=$$((total + 1)); \
	  if grep -q "^BENCH PASS$$" $(ECO_BENCH)/runs/$$name.log && ! grep -q "^BENCH FAIL" $(ECO_BENCH)/runs/$$name.log; then \
	    passed=$$((passed + 1)); echo "eco-bench: $$run: BENCH PASS"; \
	  else \
	    echo "eco-bench: $$run: $$(grep -m1 "^BENCH" $(ECO_BENCH)/runs/$$name.log || echo no verdict)"; \
	  fi; \
	done < $(ECO_BENCH)/runs.txt; \
	echo "eco-bench: $$passed of $$total runs pass"; \
	test $$total -gt 0 -a $$passed -eq $$total

# The runs that release 1.1 adds must fail on each broken copy of the patched
# RTL that eco/make_bad_rtl.py writes, and on the release 1.0 RTL. A copy that
# doesn't build or run to its verdict fails the target too.
eco-bench-bad: $(ECO_SRC)/cases.stamp
	mkdir -p $(ECO_BENCH)/bad
	$(ECO_NEW_RUNS) > $(ECO_BENCH)/new_runs.txt
	test -s $(ECO_BENCH)/new_runs.txt || { echo "eco-bench-bad: no new run"; exit 1; }
	for kind in $(ECO_BENCH_BAD) release_1_0; do \
	  if [ $$kind = release_1_0 ]; then \
	    dir=rtl; rtl="$$($(call design_list,design.json,design["files"]))"; \
	  else \
	    dir=$(ECO_BENCH)/bad/$$kind; \
	    python3 eco/make_bad_rtl.py $$kind $(ECO_SRC)/rtl $$dir || exit 1; \
	    rtl="$$($(call design_list,$(ECO_SRC)/design.json,design["files"]) | sed "s|^$(ECO_SRC)/rtl/|$$dir/|")"; \
	  fi; \
	  while read -r run; do \
	    log=$(ECO_BENCH)/bad/$$kind.$$(echo "$$run" | sed 's/^+test=//; s/ .*//').log; \
	    $(call eco_sim,$$rtl,$$dir/models,$$run,$$log); \
	    if grep -q "^BENCH PASS" $$log; then echo "eco-bench-bad: the $$kind copy passed $$run"; exit 1; fi; \
	    grep -q "^BENCH FAIL" $$log || { echo "eco-bench-bad: the $$kind copy did not reach a verdict in $$run"; tail -5 $$log; exit 1; }; \
	    echo "eco-bench-bad, $$kind, $$run:"; grep -m2 "^ERROR" $$log | sed 's/^/  /'; \
	  done < $(ECO_BENCH)/new_runs.txt || exit 1; \
	done
