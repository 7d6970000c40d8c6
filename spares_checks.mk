# Spare islands of release 1.3 (make SPARES=1): the check on the placed and
# the final DEF, and on broken copies of the placed one. Release 1.4's metal
# fix of that layout is checked with its fix file, on the fixed final DEF
# and on broken copies of it.

.PHONY: spare-check-placed spare-check spare-check-bad revision1-spare-check revision1-spare-check-bad

ifneq ($(SPARES),)

SPARE_LEFS = $(LIBS_TECH_LEF) $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) $(LIBS_MACRO_LEF)
SPARE_LOGS := $(CHECKS)/spares

# spare_check DEF LOG [OPTIONS]
define spare_check
	mkdir -p $(SPARE_LOGS)
	status=0; \
	python3 signoff/scripts/check_spares.py $(1) --lef $(SPARE_LEFS) --plan $(RESULTS)/floorplan_plan.tcl \
	  --config $(FLOW_CONFIG)$(if $(3), $(3)) > $(2) 2>&1 || status=1; \
	cat $(2); \
	exit $$status
endef

spare-check-placed: $(RESULTS)/3_place.odb
	$(call spare_check,$(RESULTS)/3_place.def,$(SPARE_LOGS)/3_place.log)

spare-check: spare-check-placed $(RESULTS)/6_final.gds
	$(call spare_check,$(RESULTS)/6_final.def,$(SPARE_LOGS)/6_final.log)

# Each broken copy must fail on its own item, and that item must pass on the
# DEF that the copy was made from, or the copy shows nothing.
# spare_check_bad DEF DIR OPTIONS CASES FIX, each case KIND:ITEM
define spare_check_bad
	mkdir -p $(2)
	python3 signoff/scripts/check_spares.py $(1) --lef $(SPARE_LEFS) \
	  --plan $(RESULTS)/floorplan_plan.tcl --config $(FLOW_CONFIG)$(if $(3), $(3)) > $(2)/$(notdir $(basename $(1))).log 2>&1 || true
	for case in $(4); do \
	  kind=$${case%%:*}; item=$${case#*:}; \
	  grep -q "^ok $$item:" $(2)/$(notdir $(basename $(1))).log \
	    || { echo "$@: $$item does not pass on $(1)"; grep "^FAIL $$item:" $(2)/$(notdir $(basename $(1))).log; exit 1; }; \
	  python3 tests/spares_bad/make_bad.py $$kind $(1) $(2)/$$kind.def $(5) \
	    > $(2)/make_$$kind.log 2>&1 || { cat $(2)/make_$$kind.log; exit 1; }; \
	  if python3 signoff/scripts/check_spares.py $(2)/$$kind.def --lef $(SPARE_LEFS) \
	    --plan $(RESULTS)/floorplan_plan.tcl --config $(FLOW_CONFIG)$(if $(3), $(3)) > $(2)/$$kind.log 2>&1; then \
	    echo "$@: the check passed the $$kind copy"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $(2)/$$kind.log \
	    || { echo "$@: the check did not fail $$item on the $$kind copy"; grep "^FAIL" $(2)/$$kind.log; exit 1; }; \
	  echo "$@, $$kind ($$(cat $(2)/make_$$kind.log)):"; \
	  grep "^FAIL $$item:" $(2)/$$kind.log | sed 's/^/  /'; \
	done
endef

SPARE_BAD := $(SPARE_LOGS)/bad
spare-check-bad: $(RESULTS)/3_place.odb
	$(call spare_check_bad,$(RESULTS)/3_place.def,$(SPARE_BAD),,"keepout:keep-out" "rail:tied inputs" "ungated:flop clocks" "chain:scan chains")
	echo "spare-check-bad: the check failed each broken copy on its item"

# Release 1.4. The spare cells that the fix file names are used, the others
# are held to the 1.3 rules, and the revision field must read 1. The fixed
# layout is written by make SPARES=1 revision1-final, which these targets
# never start.
REVISION1_RESULTS ?= $(FLOW_WORK)/results/asap7/cde_engine/revision1
REVISION1_FIX ?= flow/metal_fixes/overrun.txt
REVISION1_SPARE_OPTIONS = --fix $(REVISION1_FIX) --revision 1
REVISION1_SPARE_BAD := $(SPARE_LOGS)/revision1_bad
REVISION1_FINAL_READY = test -s $(REVISION1_RESULTS)/6_final.def -a -s $(REVISION1_RESULTS)/6_final.gds -a -s $(REVISION1_FIX) \
  || { echo "$@: $(REVISION1_RESULTS)/6_final.def or $(REVISION1_FIX) is missing (make SPARES=1 revision1-final)"; exit 1; }

revision1-spare-check:
	$(REVISION1_FINAL_READY)
	$(call spare_check,$(REVISION1_RESULTS)/6_final.def,$(SPARE_LOGS)/revision1_6_final.log,$(REVISION1_SPARE_OPTIONS))

# A used gate with an input back on its tie, an unused gate's output on a
# logic net, and a used flop on a gated clock leaf
revision1-spare-check-bad:
	$(REVISION1_FINAL_READY)
	rm -rf $(REVISION1_SPARE_BAD)
	$(call spare_check_bad,$(REVISION1_RESULTS)/6_final.def,$(REVISION1_SPARE_BAD),$(REVISION1_SPARE_OPTIONS),"used_tie:used gates" "unused_output:open outputs" "used_gated:used flops",$(REVISION1_FIX))
	rm -f $(REVISION1_SPARE_BAD)/*.def
	echo "revision1-spare-check-bad: the check failed each broken copy of the fixed layout on its item"

else

spare-check-placed spare-check spare-check-bad revision1-spare-check revision1-spare-check-bad:
	@echo "$@: the spare islands are in the release 1.3 layout, run make SPARES=1 $@"; exit 1

endif
