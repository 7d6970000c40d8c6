# Release 1.3: the release 1.1 RTL with the metal revision field, laid out
# again with spare islands. The patch in spares/ goes onto the release 1.1
# copy under build/, and make SPARES=1 runs the flow on the result.

SPARES_PATCHES := $(sort $(wildcard spares/*.patch))

.PHONY: spares-src

spares-src: $(SPARES_SRC)/design.json
$(SPARES_SRC)/design.json: $(ECO_SRC)/cases.stamp $(SPARES_PATCHES) spares/spares_design.py
	rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(SPARES_SRC)/
	for patch in $(SPARES_PATCHES); do patch -p1 -s -d $(SPARES_SRC) < $$patch || exit 1; done
	python3 spares/spares_design.py $(ECO_SRC)/design.json $@ $(ECO_SRC) $(SPARES_SRC)

# doc/spares.rst from the final layout, with the largest distance that the
# spare check measured there and the spares that release 1.4's fix uses;
# spares-doc-check holds the committed copy to it
SPARES_DOC = python3 flow/scripts/spares_doc.py $(RESULTS)/6_final.def \
  --lef $(LIBS_TECH_LEF) $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) $(LIBS_MACRO_LEF) \
  --plan $(RESULTS)/floorplan_plan.tcl --config $(FLOW_CONFIG) \
  --distance $$(sed -n 's/^ok distance: largest \([0-9.]*\) um.*/\1/p' $(CHECKS)/spares/6_final.log) \
  --fix $(REVISION1_FIX) --fixed-def $(REVISION1_RESULTS)/6_final.def --release 1.4
.PHONY: spares-doc spares-doc-check picture-spares
spares-doc: spare-check $(REVISION1_RESULTS)/6_final.gds
	$(SPARES_DOC) --output doc/spares.rst
spares-doc-check: spare-check $(REVISION1_RESULTS)/6_final.gds
	$(SPARES_DOC) --output $(CHECKS)/spares.rst --against doc/spares.rst
	sed 's/^     - 1 on u_gate_fft_col$$/     - 1 on core_clk/' doc/spares.rst > $(CHECKS)/spares_bad.rst
	if $(SPARES_DOC) --output $(CHECKS)/spares.rst --against $(CHECKS)/spares_bad.rst > $(CHECKS)/spares_bad.log; then \
	  echo "spares-doc-check: an edited copy of doc/spares.rst passed"; exit 1; fi
	grep "^FAIL" $(CHECKS)/spares_bad.log

# The pin table against the release 1.1 final DEF that it was taken from,
# and against a copy with one pin moved by one database unit
.PHONY: spares-pins-check
spares-pins-check:
	test -s $(ECO_RESULTS)/6_final.def || { echo "spares-pins-check: make eco-final writes $(ECO_RESULTS)/6_final.def"; exit 1; }
	mkdir -p $(CHECKS)
	python3 flow/scripts/pin_locations.py $(ECO_RESULTS)/6_final.def flow/pins_1_1.txt --check
	awk '$$1 == "in_start" { $$3 += 1; $$5 += 1 } { print }' flow/pins_1_1.txt > $(CHECKS)/pins_bad.txt
	if python3 flow/scripts/pin_locations.py $(ECO_RESULTS)/6_final.def $(CHECKS)/pins_bad.txt --check \
	  > $(CHECKS)/pins_bad.log; then echo "spares-pins-check: a table with a moved pin passed"; exit 1; fi
	cat $(CHECKS)/pins_bad.log

# Placement picture of the final layout with the spare cells marked
picture-spares: $(RESULTS)/6_final.gds
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) flow/scripts/picture_spares.py $(RESULTS)/6_final.def $(BUILD)/pictures/spares_$(FLOW_VARIANT).png \
	  --lef $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) $(LIBS_MACRO_LEF)
