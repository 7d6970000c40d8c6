# Surviving mutants of the grade's sign-off, answered on its copy of the RTL as
# those of release 1.0 are (tests/mutants/README.rst), on the RTL of release
# 1.2, or of release 1.6 with FIX=1

.PHONY: grade-mutant-proofs grade-random-start

# The tail and the response unit fit the grade as they are. The register pair
# has the grade's SAT_UNITS ports.
GRADE_MUTANT_DIR := $(CHECKS)/mutants
GRADE_MUTANT_TOPS := tests/mutants/fakeram_pins.sv tests/mutants/cde_tail.sv tests/mutants/grade/cde_register_pair.sv
GRADE_PROVE = MUTANT_RTL=$(LAYOUT_SRC)/rtl MUTANT_TOPS="$(GRADE_MUTANT_TOPS)" sh tests/mutants/prove.sh

grade-mutant-proofs: $(LAYOUT_SRC)/design.json
	mkdir -p $(GRADE_MUTANT_DIR)
	for name in 3 90 91 98; do \
	  $(GRADE_PROVE) $$name $(GRADE_MUTANT_DIR)/$$name > $(GRADE_MUTANT_DIR)/$$name.log 2>&1 \
	    || { cat $(GRADE_MUTANT_DIR)/$$name.log; exit 1; }; \
	  grep "PROVED" $(GRADE_MUTANT_DIR)/$$name.log; \
	done
	for name in bin live bank; do \
	  if $(GRADE_PROVE) $$name $(GRADE_MUTANT_DIR)/$$name > $(GRADE_MUTANT_DIR)/$$name.log 2>&1; then \
	    echo "grade-mutant-proofs: the broken copy $$name proved equal"; exit 1; fi; \
	  grep -q "was asserted in frame" $(GRADE_MUTANT_DIR)/$$name/proof.log \
	    || { echo "grade-mutant-proofs: no difference found for the broken copy $$name"; cat $(GRADE_MUTANT_DIR)/$$name.log; exit 1; }; \
	  echo "grade-mutant-proofs, broken copy $$name: $$(grep -o 'asserted in frame [0-9]*' $(GRADE_MUTANT_DIR)/$$name/proof.log)"; \
	done

# Mutant 101 on the grade's RTL and bench, from the same random starts as
# random-start. The bench reads its cases from the grade's copy.
GRADE_RANDOM_DIR := $(CHECKS)/random_start
GRADE_BENCH_FILES := $(patsubst tb/%,$(LAYOUT_SRC)/tb/%,$(BENCH_FILES))
GRADE_SIM_FILES = $(1)/cde_pkg.sv $$(ls $(1)/*.sv | grep -v cde_pkg.sv) $(1)/models/ICGx1_ASAP7_75t_R.sv \
  $(1)/models/fakeram7_2048x39.v $(GRADE_BENCH_FILES) +test=power_up +cases=$(LAYOUT_SRC)/tests/cases

grade-random-start: $(LAYOUT_SRC)/design.json
	rm -rf $(GRADE_RANDOM_DIR) && mkdir -p $(GRADE_RANDOM_DIR)
	MUTANT_TOPS="$(GRADE_MUTANT_TOPS)" python3 tests/mutants/make_mutant.py 101 $(LAYOUT_SRC)/rtl $(GRADE_RANDOM_DIR)/m101 > /dev/null
	rm -f $(addprefix $(GRADE_RANDOM_DIR)/m101/,$(notdir $(GRADE_MUTANT_TOPS)))
	failed=0; caught=""; \
	for seed in $(RANDOM_SEEDS); do \
	  $(call SIM_RUN,cde_engine_tb) $(call SIM_RANDOM_START,$$seed,cde_engine) $(call GRADE_SIM_FILES,$(LAYOUT_SRC)/rtl) \
	    > $(GRADE_RANDOM_DIR)/rtl_$$seed.log 2>&1; \
	  grep -q "^BENCH PASS" $(GRADE_RANDOM_DIR)/rtl_$$seed.log || { echo "grade-random-start: the RTL failed seed $$seed"; failed=1; }; \
	  $(call SIM_RUN,cde_engine_tb) $(call SIM_RANDOM_START,$$seed,cde_engine) $(call GRADE_SIM_FILES,$(GRADE_RANDOM_DIR)/m101) \
	    > $(GRADE_RANDOM_DIR)/m101_$$seed.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(GRADE_RANDOM_DIR)/m101_$$seed.log; then caught="$$caught $$seed"; \
	  elif ! grep -q "^BENCH PASS" $(GRADE_RANDOM_DIR)/m101_$$seed.log; then echo "grade-random-start: mutant 101, seed $$seed, no verdict"; failed=1; fi; \
	done; \
	echo "grade-random-start: the RTL passed $$(grep -l '^BENCH PASS' $(GRADE_RANDOM_DIR)/rtl_*.log | wc -l) of $(words $(RANDOM_SEEDS)) seeds, mutant 101 failed seeds:$${caught:- none}"; \
	test $$failed -eq 0 -a -n "$$caught"
