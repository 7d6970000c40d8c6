# Spare islands of release 1.3 (make SPARES=1): the check on the placed and
# the final DEF, and on broken copies of the placed one

.PHONY: spare-check-placed spare-check spare-check-bad

ifneq ($(SPARES),)

SPARE_LEFS = $(LIBS_TECH_LEF) $(LIBS_CELL_LEF) $(LIBS_EXTRA_LEF) $(LIBS_MACRO_LEF)
SPARE_LOGS := $(CHECKS)/spares

# spare_check DEF LOG
define spare_check
	mkdir -p $(SPARE_LOGS)
	status=0; \
	python3 signoff/scripts/check_spares.py $(1) --lef $(SPARE_LEFS) --plan $(RESULTS)/floorplan_plan.tcl \
	  --config $(FLOW_CONFIG) > $(2) 2>&1 || status=1; \
	cat $(2); \
	exit $$status
endef

spare-check-placed: $(RESULTS)/3_place.odb
	$(call spare_check,$(RESULTS)/3_place.def,$(SPARE_LOGS)/3_place.log)

spare-check: spare-check-placed $(RESULTS)/6_final.gds
	$(call spare_check,$(RESULTS)/6_final.def,$(SPARE_LOGS)/6_final.log)

# Each broken copy must fail on its own item, and that item must pass on the
# placed DEF that the copy was made from, or the copy shows nothing
SPARE_BAD := $(SPARE_LOGS)/bad
spare-check-bad: $(RESULTS)/3_place.odb
	mkdir -p $(SPARE_BAD)
	python3 signoff/scripts/check_spares.py $(RESULTS)/3_place.def --lef $(SPARE_LEFS) \
	  --plan $(RESULTS)/floorplan_plan.tcl --config $(FLOW_CONFIG) > $(SPARE_BAD)/3_place.log 2>&1 || true
	for case in "keepout:keep-out" "rail:tied inputs" "ungated:flop clocks" "chain:scan chains"; do \
	  kind=$${case%%:*}; item=$${case#*:}; \
	  grep -q "^ok $$item:" $(SPARE_BAD)/3_place.log \
	    || { echo "spare-check-bad: $$item does not pass on $(RESULTS)/3_place.def"; grep "^FAIL $$item:" $(SPARE_BAD)/3_place.log; exit 1; }; \
	  python3 tests/spares_bad/make_bad.py $$kind $(RESULTS)/3_place.def $(SPARE_BAD)/$$kind.def \
	    > $(SPARE_BAD)/make_$$kind.log 2>&1 || { cat $(SPARE_BAD)/make_$$kind.log; exit 1; }; \
	  if python3 signoff/scripts/check_spares.py $(SPARE_BAD)/$$kind.def --lef $(SPARE_LEFS) \
	    --plan $(RESULTS)/floorplan_plan.tcl --config $(FLOW_CONFIG) > $(SPARE_BAD)/$$kind.log 2>&1; then \
	    echo "spare-check-bad: the check passed the $$kind copy"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $(SPARE_BAD)/$$kind.log \
	    || { echo "spare-check-bad: the check did not fail $$item on the $$kind copy"; grep "^FAIL" $(SPARE_BAD)/$$kind.log; exit 1; }; \
	  echo "spare-check-bad, $$kind ($$(cat $(SPARE_BAD)/make_$$kind.log)):"; \
	  grep "^FAIL $$item:" $(SPARE_BAD)/$$kind.log | sed 's/^/  /'; \
	done
	echo "spare-check-bad: the check failed each broken copy on its item"

else

spare-check-placed spare-check spare-check-bad:
	@echo "$@: the spare islands are in the release 1.3 layout, run make SPARES=1 $@"; exit 1

endif
