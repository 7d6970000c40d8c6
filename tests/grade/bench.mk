# Block-starts and configuration writes early in a block's flight, on the
# grade's RTL (release 1.2, or release 1.6 with FIX=1) and on the release
# 1.1 RTL under it

REFUSAL_DIR := $(CHECKS)/refusal
REFUSAL_BAD := $(CHECKS)/refusal_bad
REFUSAL_TB := tb/cde_axi_master.sv tests/grade/tb_grade_refusal.sv
REFUSAL_TESTS := start_early scale_early

# Latency and core_clk period of each release
REFUSAL_GRADE_ARGS := +latency=16504 +period_ns=1.0
REFUSAL_ECO_ARGS := +latency=16489 +period_ns=1.176

# $(call refusal_run,RTL_DIR,TEST,PLUSARGS,LOG)
refusal_run = $(call SIM_RUN,cde_grade_refusal_tb) $(1)/cde_pkg.sv $$(ls $(1)/*.sv | grep -v cde_pkg.sv) \
  $(1)/models/ICGx1_ASAP7_75t_R.sv $(1)/models/fakeram7_2048x39.v $(REFUSAL_TB) +test=$(2) $(3) > $(4) 2>&1

.PHONY: grade-refusal grade-refusal-bad

# Every run must end with BENCH PASS, on both copies
grade-refusal: $(LAYOUT_SRC)/design.json $(ECO_SRC)/design.json
	mkdir -p $(REFUSAL_DIR)
	failed=0; \
	for release in grade eco; do \
	  if [ $$release = grade ]; then dir=$(LAYOUT_SRC)/rtl; args="$(REFUSAL_GRADE_ARGS)"; \
	  else dir=$(ECO_SRC)/rtl; args="$(REFUSAL_ECO_ARGS)"; fi; \
	  for test in $(REFUSAL_TESTS); do \
	    log=$(REFUSAL_DIR)/$$release.$$test.log; \
	    status=0; \
	    $(call refusal_run,$$dir,$$test,$$args,$$log) || status=1; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	      echo "grade-refusal: $$release, test=$$test: BENCH PASS"; \
	    else \
	      echo "grade-refusal: $$release, test=$$test: $$(grep -m1 "^BENCH" $$log || echo no verdict)"; \
	      grep -m3 "^ERROR" $$log | sed 's/^/  /'; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# Broken copies of the grade's RTL: busy seen eight cycles late by the accept
# term and by IDLE, which both runs must catch, and SCALE writable while busy.
# A copy that doesn't build or run to its verdict fails the target too.
grade-refusal-bad: $(LAYOUT_SRC)/design.json
	mkdir -p $(REFUSAL_BAD)
	for case in late_busy:start_early late_busy:scale_early scale_open:scale_early; do \
	  kind=$${case%%:*}; test=$${case#*:}; dir=$(REFUSAL_BAD)/$$kind; log=$(REFUSAL_BAD)/$$kind.$$test.log; \
	  python3 tests/grade/make_bad_refusal.py $$kind $(LAYOUT_SRC)/rtl $$dir || exit 1; \
	  $(call refusal_run,$$dir,$$test,$(REFUSAL_GRADE_ARGS),$$log); \
	  if grep -q "^BENCH PASS" $$log; then echo "grade-refusal-bad: the bench passed the $$kind copy in test=$$test"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$log || { echo "grade-refusal-bad: the $$kind copy did not reach a verdict in test=$$test"; tail -5 $$log; exit 1; }; \
	  echo "grade-refusal-bad, $$kind copy, test=$$test:"; grep -m3 "^ERROR" $$log | sed 's/^/  /'; \
	done
