# Release 1.2, the 1 GHz grade: the patches in grade/ go onto the release 1.1
# copy under build/, with the SAT_UNITS cases that its bench runs, and make
# GRADE=1g runs the flow on the result.

GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

.PHONY: grade-src

grade-src: $(GRADE_SRC)/design.json
$(GRADE_SRC)/design.json: $(ECO_SRC)/cases.stamp $(GRADE_PATCHES) grade/grade_design.py
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 grade/grade_design.py $(ECO_SRC)/design.json $@ $(ECO_SRC) $(GRADE_SRC)

# Unit benches of the units that the grade changes, on the copy of the RTL
# of release 1.2, or of release 1.6 with FIX=1
GRADE_UNIT := $(CHECKS)/unit
.PHONY: grade-unit
grade-unit: $(LAYOUT_SRC)/design.json
	for unit in fft twiddle response; do \
	  UNIT_RTL=$(abspath $(LAYOUT_SRC)/rtl) UNIT_BUILD=$(abspath $(GRADE_UNIT)/$$unit) sh tests/unit/$$unit/run.sh || exit 1; \
	done
