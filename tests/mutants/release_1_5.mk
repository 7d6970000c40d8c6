# Surviving mutants of release 1.5's sign-off, answered on its patched copy of
# the RTL as those of release 1.0 are (tests/mutants/README.rst)

.PHONY: release-1-5-mutant-proofs release-1-5-random-start

# The tail and the response unit fit release 1.5 as they are. The register
# pair has its OVERRUN and SAT_UNITS ports and the metal revision field, whose
# tie cells take their model from the kit's Verilog. prove.sh reads only .sv
# files into the mutant copy, so the one module is cut out to a file of that
# name.
RELEASE_1_5_MUTANT_DIR := $(CHECKS)/mutants
RELEASE_1_5_CELL_MODELS := $(CHECKS)/cells/asap7_lvt.v
RELEASE_1_5_TIE_CELL := $(RELEASE_1_5_MUTANT_DIR)/cells/TIELOx1_ASAP7_75t_L.sv
RELEASE_1_5_MUTANT_TOPS := tests/mutants/fakeram_pins.sv tests/mutants/cde_tail.sv \
  tests/mutants/release_1_5/cde_register_pair.sv $(RELEASE_1_5_TIE_CELL)
RELEASE_1_5_PROVE = MUTANT_RTL=$(RELEASE_1_5_SRC)/rtl MUTANT_TOPS="$(RELEASE_1_5_MUTANT_TOPS)" sh tests/mutants/prove.sh

$(RELEASE_1_5_TIE_CELL): $(RELEASE_1_5_CELL_MODELS)
	mkdir -p $(@D)
	sed -n '/^module TIELOx1_ASAP7_75t_L /,/^endmodule/p' $< > $@
	grep -q "^endmodule" $@ || { rm -f $@; echo "release-1-5-mutant-proofs: no TIELOx1_ASAP7_75t_L in $<"; exit 1; }

release-1-5-mutant-proofs: $(RELEASE_1_5_SRC)/design.json $(RELEASE_1_5_TIE_CELL)
	mkdir -p $(RELEASE_1_5_MUTANT_DIR)
	for name in 3 90 91 98; do \
	  began=$$(date +%s); \
	  $(RELEASE_1_5_PROVE) $$name $(RELEASE_1_5_MUTANT_DIR)/$$name > $(RELEASE_1_5_MUTANT_DIR)/$$name.log 2>&1 \
	    || { cat $(RELEASE_1_5_MUTANT_DIR)/$$name.log; exit 1; }; \
	  echo "$$(grep "PROVED" $(RELEASE_1_5_MUTANT_DIR)/$$name.log), $$(($$(date +%s) - began)) s"; \
	done
	for name in bin live bank; do \
	  began=$$(date +%s); \
	  if $(RELEASE_1_5_PROVE) $$name $(RELEASE_1_5_MUTANT_DIR)/$$name > $(RELEASE_1_5_MUTANT_DIR)/$$name.log 2>&1; then \
	    echo "release-1-5-mutant-proofs: the broken copy $$name proved equal"; exit 1; fi; \
	  grep -q "was asserted in frame" $(RELEASE_1_5_MUTANT_DIR)/$$name/proof.log \
	    || { echo "release-1-5-mutant-proofs: no difference found for the broken copy $$name"; cat $(RELEASE_1_5_MUTANT_DIR)/$$name.log; exit 1; }; \
	  echo "release-1-5-mutant-proofs, broken copy $$name: $$(grep -o 'asserted in frame [0-9]*' $(RELEASE_1_5_MUTANT_DIR)/$$name/proof.log)," \
	    "$$(($$(date +%s) - began)) s"; \
	done

# Survivor 102 of this release's sign-off is the catalog's 101. Its changed
# term drives only u_gate_fft_col's enable, although the report names the
# shared hold net after u_gate_ct0. The run is that of random-start, on this
# release's RTL, tie cells, bench and cases.
RELEASE_1_5_RANDOM_DIR := $(CHECKS)/random_start
RELEASE_1_5_SIM_FILES = $(1)/cde_pkg.sv $$(ls $(1)/*.sv | grep -v cde_pkg.sv) $(RELEASE_1_5_CELL_MODELS) \
  $(1)/models/ICGx1_ASAP7_75t_R.sv $(1)/models/fakeram7_2048x39.v $(addprefix $(RELEASE_1_5_SRC)/,$(BENCH_FILES)) \
  +test=power_up +cases=$(RELEASE_1_5_SRC)/tests/cases

release-1-5-random-start: $(RELEASE_1_5_SRC)/design.json $(RELEASE_1_5_TIE_CELL)
	rm -rf $(RELEASE_1_5_RANDOM_DIR) && mkdir -p $(RELEASE_1_5_RANDOM_DIR)
	MUTANT_TOPS="$(RELEASE_1_5_MUTANT_TOPS)" python3 tests/mutants/make_mutant.py 101 $(RELEASE_1_5_SRC)/rtl $(RELEASE_1_5_RANDOM_DIR)/m101 > /dev/null
	rm -f $(addprefix $(RELEASE_1_5_RANDOM_DIR)/m101/,$(notdir $(RELEASE_1_5_MUTANT_TOPS)))
	failed=0; caught=""; \
	for seed in $(RANDOM_SEEDS); do \
	  $(call SIM_RUN,cde_engine_tb) $(call SIM_RANDOM_START,$$seed,cde_engine) $(call RELEASE_1_5_SIM_FILES,$(RELEASE_1_5_SRC)/rtl) \
	    > $(RELEASE_1_5_RANDOM_DIR)/rtl_$$seed.log 2>&1; \
	  grep -q "^BENCH PASS" $(RELEASE_1_5_RANDOM_DIR)/rtl_$$seed.log || { echo "release-1-5-random-start: the RTL failed seed $$seed"; failed=1; }; \
	  $(call SIM_RUN,cde_engine_tb) $(call SIM_RANDOM_START,$$seed,cde_engine) $(call RELEASE_1_5_SIM_FILES,$(RELEASE_1_5_RANDOM_DIR)/m101) \
	    > $(RELEASE_1_5_RANDOM_DIR)/m101_$$seed.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(RELEASE_1_5_RANDOM_DIR)/m101_$$seed.log; then caught="$$caught $$seed"; \
	  elif ! grep -q "^BENCH PASS" $(RELEASE_1_5_RANDOM_DIR)/m101_$$seed.log; then echo "release-1-5-random-start: mutant 101, seed $$seed, no verdict"; failed=1; fi; \
	done; \
	echo "release-1-5-random-start: the RTL passed $$(grep -l '^BENCH PASS' $(RELEASE_1_5_RANDOM_DIR)/rtl_*.log | wc -l) of $(words $(RANDOM_SEEDS)) seeds, mutant 101 failed seeds:$${caught:- none}"; \
	test $$failed -eq 0 -a -n "$$caught"
