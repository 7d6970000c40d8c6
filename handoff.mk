# Hand-off views of the final layout, their checks, and the checks' own test on broken views

# Releases 1.5 and 1.6 take the slots of releases 1.4 and 1.2, so each
# abstract must have the size of its predecessor's and every signal pin on the
# same layer with the same rectangle. Their pin tables are held as those of
# release 1.3 and the grade are, the spare cells of 1.5 are counted apart in
# the Vt tables, and the Liberty model's session is held to the slow corner.
ifneq ($(FIX),)
ifeq ($(GRADE),1g)
HANDOFF := $(BUILD)/handoff_1_6
HANDOFF_BAD := $(BUILD)/handoff_1_6_bad
HANDOFF_RUN = the release 1.6 layout that make GRADE=1g FIX=1 final builds
VT_DOC ?= doc/vt_mix_1_6.rst
HANDOFF_TARGET ?= GRADE=1g FIX=1 handoff
TABLES_TARGET ?= GRADE=1g FIX=1 handoff-tables
PIN_TABLE_ARGS = --order-only --target "$(HANDOFF_TARGET)"
PIN_BAD_KINDS := def_order def_edge
FROZEN_CONFIG := flow/config_1g.mk
RELEASE_LEF := $(BUILD)/handoff_1g/cde_engine.lef
RELEASE_LEF_NAME := release 1.6
RELEASE_LEF_REFERENCE := release 1.2
else
HANDOFF := $(BUILD)/handoff_1_5
HANDOFF_BAD := $(BUILD)/handoff_1_5_bad
HANDOFF_RUN = the release 1.5 layout that make SPARES=1 FIX=1 final builds
VT_DOC ?= doc/vt_mix_1_5.rst
HANDOFF_TARGET ?= SPARES=1 FIX=1 handoff
TABLES_TARGET ?= SPARES=1 FIX=1 handoff-tables
PIN_TABLE_ARGS = --fixed doc/pin_order.rst --target "$(HANDOFF_TARGET)"
PIN_BAD_KINDS := def_pin def_order def_edge
FROZEN_CONFIG := flow/config.mk
RELEASE_LEF := $(BUILD)/handoff_sat/cde_engine.lef
RELEASE_LEF_NAME := release 1.5
RELEASE_LEF_REFERENCE := release 1.1
MASTERS_ENV = MASTERS_OUT=$(HANDOFF_MASTERS) INSTANCES_OUT=$(HANDOFF_INSTANCES)
VT_APART = --apart "spare cells=spare_*" --instances "final layout=$(HANDOFF_INSTANCES)"
VT_PREAMBLE = Cells of the hand-off netlist and of the final layout database of $(HANDOFF_RUN), by threshold \
  voltage. The spare cells (instances spare_*) are counted in tables of their own and left out of the others. The \
  layout counts taps, decap and fill, which the netlist leaves out. make $(HANDOFF_TARGET) fails while these tables \
  differ from the final layout, and make $(TABLES_TARGET) writes them again.
endif
PIN_DOC :=
LEF_COMPARE = python3 signoff/scripts/compare_lef.py $(1) --reference $(RELEASE_LEF) --exact \
  --name "$(RELEASE_LEF_NAME)" --reference-name "$(RELEASE_LEF_REFERENCE)" --output $(2)
NETLIST_BAD_KINDS := netlist_function netlist_regs
RELEASE_LEF_BAD_KINDS := lef_swap lef_edge lef_shift lef_layer
RELEASE_LEF_CHECK = echo "== LEF against $(RELEASE_LEF_REFERENCE)'s: size, and every pin's layer and rectangle"; \
  $(call LEF_COMPARE,$(HANDOFF)/cde_engine.lef,$(HANDOFF_LOGS)/lef_against_reference.txt) \
  > $(HANDOFF_LOGS)/compare_lef.log 2>&1 || failed="$$failed lef-compare"; \
  cat $(HANDOFF_LOGS)/compare_lef.log;
LIBERTY_SESSION = python3 signoff/scripts/liberty_session.py $(1) $(2) --libs $(LIBS_SS) $(LIBS_MACRO) \
  --voltage 0.63 --temperature 100
LIBERTY_SESSION_CHECK = echo "== Liberty model written with the SS corner alone"; \
  $(call LIBERTY_SESSION,$(HANDOFF_LOGS)/liberty.log,$(HANDOFF)/cde_engine_ss.lib) \
  > $(HANDOFF_LOGS)/liberty_session.log 2>&1 || failed="$$failed liberty-session"; \
  cat $(HANDOFF_LOGS)/liberty_session.log;
LIBERTY_SESSION_BAD = awk -v lib=$(firstword $(LIBS_FF)) '{ print } /^read .*_SS_.*\.lib/ && !done { print "read " lib; done = 1 }' \
  $(HANDOFF_LOGS)/liberty.log > $(HANDOFF_BAD)/liberty_fast.log || exit 1; \
  expect_fail liberty_fast_corner $(call LIBERTY_SESSION,$(HANDOFF_BAD)/liberty_fast.log,$(HANDOFF)/cde_engine_ss.lib); \
  sed 's/^\(\s*nom_voltage\s*:\s*\).*;/\10.77;/' $(HANDOFF)/cde_engine_ss.lib > $(HANDOFF_BAD)/liberty_voltage.lib || exit 1; \
  expect_fail liberty_voltage $(call LIBERTY_SESSION,$(HANDOFF_LOGS)/liberty.log,$(HANDOFF_BAD)/liberty_voltage.lib);
# The 1 GHz grade keeps the pin edges and order of release 1.0 on a larger
# outline, so its pin table is held to doc/pin_order.rst with offsets free,
# and its abstract is compared with release 1.0's.
else ifeq ($(GRADE),1g)
HANDOFF := $(BUILD)/handoff_1g
HANDOFF_BAD := $(BUILD)/handoff_1g_bad
HANDOFF_RUN = the 1 GHz grade layout that make GRADE=1g final builds
VT_DOC ?= doc/vt_mix_1g.rst
HANDOFF_TARGET ?= GRADE=1g handoff
TABLES_TARGET ?= GRADE=1g handoff-tables
PIN_TABLE_ARGS = --order-only --target "$(HANDOFF_TARGET)"
PIN_DOC :=
RELEASE_LEF := $(BUILD)/handoff/cde_engine.lef
LEF_COMPARE = python3 signoff/scripts/compare_lef.py $(1) --reference $(RELEASE_LEF) \
  --name "1 GHz grade" --reference-name "release 1.0" --output $(2)
# A pin moved along its edge is no fault of the grade, so its broken DEFs
# swap two pins or move one to another edge, and so do its broken LEFs.
PIN_BAD_KINDS := def_order def_edge
# The first AND gate of the grade's netlist changes the outputs only after a
# whole block, which the equivalence checker's random runs do not reach, so
# a gate of the AXI slave is changed as well.
NETLIST_BAD_KINDS := netlist_function netlist_regs
RELEASE_LEF_BAD_KINDS := lef_swap lef_edge
RELEASE_LEF_CHECK = echo "== LEF against release 1.0's: size, pin edges and order"; \
  $(call LEF_COMPARE,$(HANDOFF)/cde_engine.lef,$(HANDOFF_LOGS)/lef_against_1_0.txt) \
  > $(HANDOFF_LOGS)/compare_lef.log 2>&1 || failed="$$failed lef-compare"; \
  cat $(HANDOFF_LOGS)/compare_lef.log;
# Release 1.4 is a metal fix of release 1.3, and make SPARES=1
# revision1-handoff gives its fix file as HANDOFF_FIX. Its pin table must
# equal doc/pin_order.rst, and its abstract must equal release 1.3's pin by
# pin. The Vt tables count the spares that the fix uses apart from those
# left, and the Liberty model's session is held to the slow corner alone.
else ifneq ($(HANDOFF_FIX),)
HANDOFF := $(BUILD)/handoff_revision1
HANDOFF_BAD := $(BUILD)/handoff_revision1_bad
HANDOFF_RUN = the release 1.4 metal fix that make SPARES=1 revision1-final builds
VT_DOC ?= doc/vt_mix_revision1.rst
HANDOFF_TARGET ?= SPARES=1 revision1-handoff
TABLES_TARGET ?= SPARES=1 revision1-handoff-tables
PIN_TABLE_ARGS = --fixed doc/pin_order.rst --target "$(HANDOFF_TARGET)"
PIN_DOC :=
FROZEN_CONFIG := flow/config.mk
RELEASE_LEF := $(BUILD)/handoff_spares/cde_engine.lef
LEF_COMPARE = python3 signoff/scripts/compare_lef.py $(1) --reference $(RELEASE_LEF) --exact \
  --name "release 1.4" --reference-name "release 1.3" --output $(2)
PIN_BAD_KINDS := def_pin def_order def_edge
NETLIST_BAD_KINDS := netlist_function netlist_regs
RELEASE_LEF_BAD_KINDS := lef_swap lef_edge lef_shift lef_layer
RELEASE_LEF_CHECK = echo "== LEF against release 1.3's: size, and every pin's layer and rectangle"; \
  $(call LEF_COMPARE,$(HANDOFF)/cde_engine.lef,$(HANDOFF_LOGS)/lef_against_1_3.txt) \
  > $(HANDOFF_LOGS)/compare_lef.log 2>&1 || failed="$$failed lef-compare"; \
  cat $(HANDOFF_LOGS)/compare_lef.log;
MASTERS_ENV = MASTERS_OUT=$(HANDOFF_MASTERS) INSTANCES_OUT=$(HANDOFF_INSTANCES)
VT_APART = --apart "spare cells=spare_*" --used $(HANDOFF_FIX) --instances "final layout=$(HANDOFF_INSTANCES)"
# The fix's registers stand in spare flops, which the equivalence check of
# the netlist pairs with the RTL's by this table
HANDOFF_REGISTERS := $(basename $(HANDOFF_FIX))_registers.txt
# and that pairing must fail with the spare flops swapped between registers
REGISTERS_BAD_CASE = awk '/^[^\#]/ && NF == 2 { name[++n] = $$1; flop[n] = $$2 } \
  END { for (i = 1; i <= n; i++) print name[i], flop[i % n + 1] }' $(HANDOFF_REGISTERS) > $(HANDOFF_BAD)/registers_swapped.txt; \
  expect_fail registers_swapped env RTL_FILES="$(RTL_FILES)" LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
    EQUIV_REGISTERS=$(HANDOFF_BAD)/registers_swapped.txt \
    $(EQUIV_RUN) $(BUILD)/equiv/$(FLOW_VARIANT)_bad $(HANDOFF)/cde_engine.v $(SYNTH_DIR)/stages $(ROTATORS) $(THREADS);
VT_PREAMBLE = Cells of the hand-off netlist and of the final layout database of $(HANDOFF_RUN), by threshold \
  voltage. The spare cells (instances spare_*) are left out of the first table of each and counted in two of \
  their own: those that the fix file $(HANDOFF_FIX) names, which the fix uses, and those left for later fixes. \
  The layout counts taps, decap and fill, which the netlist leaves out. make $(HANDOFF_TARGET) fails while these \
  tables differ from the final layout, and make $(TABLES_TARGET) writes them again.
# The model must come from a session that read the SS libraries alone: with
# several corners loaded, a model of one corner can take arcs of another.
LIBERTY_SESSION = python3 signoff/scripts/liberty_session.py $(1) $(2) --libs $(LIBS_SS) $(LIBS_MACRO) \
  --voltage 0.63 --temperature 100
LIBERTY_SESSION_CHECK = echo "== Liberty model written with the SS corner alone"; \
  $(call LIBERTY_SESSION,$(HANDOFF_LOGS)/liberty.log,$(HANDOFF)/cde_engine_ss.lib) \
  > $(HANDOFF_LOGS)/liberty_session.log 2>&1 || failed="$$failed liberty-session"; \
  cat $(HANDOFF_LOGS)/liberty_session.log;
LIBERTY_SESSION_BAD = awk -v lib=$(firstword $(LIBS_FF)) '{ print } /^read .*_SS_.*\.lib/ && !done { print "read " lib; done = 1 }' \
  $(HANDOFF_LOGS)/liberty.log > $(HANDOFF_BAD)/liberty_fast.log || exit 1; \
  expect_fail liberty_fast_corner $(call LIBERTY_SESSION,$(HANDOFF_BAD)/liberty_fast.log,$(HANDOFF)/cde_engine_ss.lib); \
  sed 's/^\(\s*nom_voltage\s*:\s*\).*;/\10.77;/' $(HANDOFF)/cde_engine_ss.lib > $(HANDOFF_BAD)/liberty_voltage.lib || exit 1; \
  expect_fail liberty_voltage $(call LIBERTY_SESSION,$(HANDOFF_LOGS)/liberty.log,$(HANDOFF_BAD)/liberty_voltage.lib);
# Release 1.3 replaces release 1.1 in the same slot, so its pin table must
# equal doc/pin_order.rst offsets included, and its abstract must have the
# size of release 1.1's and every signal pin on the same layer with the same
# rectangle. The spare cells are counted apart in the Vt tables.
else ifneq ($(SPARES),)
HANDOFF := $(BUILD)/handoff_spares
HANDOFF_BAD := $(BUILD)/handoff_spares_bad
HANDOFF_RUN = the release 1.3 layout that make SPARES=1 final builds
VT_DOC ?= doc/vt_mix_spares.rst
HANDOFF_TARGET ?= SPARES=1 handoff
TABLES_TARGET ?= SPARES=1 handoff-tables
PIN_TABLE_ARGS = --fixed doc/pin_order.rst --target "$(HANDOFF_TARGET)"
PIN_DOC :=
# The spares settings include release 1.0's and keep its frozen core.
FROZEN_CONFIG := flow/config.mk
RELEASE_LEF := $(BUILD)/handoff_sat/cde_engine.lef
LEF_COMPARE = python3 signoff/scripts/compare_lef.py $(1) --reference $(RELEASE_LEF) --exact \
  --name "release 1.3" --reference-name "release 1.1" --output $(2)
PIN_BAD_KINDS := def_pin def_order def_edge
NETLIST_BAD_KINDS := netlist_function netlist_regs
RELEASE_LEF_BAD_KINDS := lef_swap lef_edge lef_shift lef_layer
RELEASE_LEF_CHECK = echo "== LEF against release 1.1's: size, and every pin's layer and rectangle"; \
  $(call LEF_COMPARE,$(HANDOFF)/cde_engine.lef,$(HANDOFF_LOGS)/lef_against_1_1.txt) \
  > $(HANDOFF_LOGS)/compare_lef.log 2>&1 || failed="$$failed lef-compare"; \
  cat $(HANDOFF_LOGS)/compare_lef.log;
MASTERS_ENV = MASTERS_OUT=$(HANDOFF_MASTERS) INSTANCES_OUT=$(HANDOFF_INSTANCES)
VT_APART = --apart "spare cells=spare_*" --instances "final layout=$(HANDOFF_INSTANCES)"
VT_PREAMBLE = Cells of the hand-off netlist and of the final layout database of $(HANDOFF_RUN), by threshold \
  voltage. The spare cells (instances spare_*) are counted in tables of their own and left out of the others. The \
  layout counts taps, decap and fill, which the netlist leaves out. make $(HANDOFF_TARGET) fails while these tables \
  differ from the final layout, and make $(TABLES_TARGET) writes them again.
else
HANDOFF := $(BUILD)/handoff
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_RUN = the final layout that make final builds
PIN_TABLE_ARGS =
PIN_DOC := doc/pin_order.rst
RELEASE_LEF :=
RELEASE_LEF_CHECK :=
PIN_BAD_KINDS := def_pin
NETLIST_BAD_KINDS := netlist_function
RELEASE_LEF_BAD_KINDS :=
endif
HANDOFF_LOGS := $(HANDOFF)/logs
FINAL := $(RESULTS)/6_final
HANDOFF_DEF := $(HANDOFF_LOGS)/cde_engine.def
HANDOFF_MASTERS := $(HANDOFF_LOGS)/masters.txt
HANDOFF_INSTANCES := $(HANDOFF_LOGS)/instances.txt
MASTERS_ENV ?= MASTERS_OUT=$(HANDOFF_MASTERS)
PYTHON_EXE ?= python3
VIEW_ENV = RESULTS=$(RESULTS) LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)"
PORT_ENV = LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" SDC=$(FUNC_SDC)

# The outline and supply straps that chip integration was given: the frozen
# core with a 1.08 um margin, and VDD and VSS straps every 6 um on M9
FROZEN_CORE := $(shell sed -n 's/^export FROZEN_CORE = //p' $(or $(FROZEN_CONFIG),$(FLOW_CONFIG)))
LEF_LIMITS = --frozen-core $(FROZEN_CORE) --margin 1.08 --strap-layer M9 --strap-pitch 6.0
SRAM_COUNT := 10

VT_DOC ?= doc/vt_mix.rst
HANDOFF_TARGET ?= handoff
TABLES_TARGET ?= handoff-tables
VT_TABLE = --lef $(CELL_LEFS) --macro fakeram7_2048x39 --split-physical$(if $(VT_APART), $(VT_APART))
VT_PREAMBLE ?= Cells of the hand-off netlist and of the final layout database of $(HANDOFF_RUN), by threshold \
  voltage. The layout counts taps, decap and fill, which the netlist leaves out. make $(HANDOFF_TARGET) fails while \
  these tables differ from the final layout, and make $(TABLES_TARGET) writes them again.

# Constraints of each mode, as MODE:FILE
HANDOFF_SDCS = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
HANDOFF_CHECKS := $(if $(LIBERTY_SESSION_CHECK),10,$(if $(RELEASE_LEF),9,8))

.PHONY: handoff handoff-views handoff-check handoff-tables handoff-bad

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

# Views of the final layout as it stands. They depend on no layout step, so
# that writing them never starts the flow, and they fail if the final files
# change while they are written. Each timing view is written in a session of
# its own with the slow corner alone. The Liberty model comes from
# constraints without the driving cells, which a model writer may count into
# every arc. The constraints of each mode are written by OpenSTA, whose
# choice of reference pins OpenSTA can time (flow/scripts/handoff.tcl says
# why).
FINAL_FILES = $(addprefix $(FINAL).,odb def v spef gds)
handoff-views:
	@for file in $(FINAL_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing; make final writes it"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS)
	sha256sum $(FINAL_FILES) > $(HANDOFF_LOGS)/final.sha256
	cp $(FINAL).gds $(HANDOFF)/cde_engine.gds
	cp $(FINAL).v $(HANDOFF)/cde_engine.v
	cp $(FINAL).spef $(HANDOFF)/cde_engine.spef
	cp $(FINAL).def $(HANDOFF_DEF)
	CHECK_DB=$(FINAL).odb $(MASTERS_ENV) $(LAYOUT_BATCH) signoff/scripts/cell_masters.tcl \
	  > $(HANDOFF_LOGS)/masters.log 2>&1 || (tail -5 $(HANDOFF_LOGS)/masters.log; exit 1)
	VIEW=abstract VIEW_OUT=$(HANDOFF)/cde_engine.lef $(VIEW_ENV) \
	  $(LAYOUT_BATCH) flow/scripts/handoff.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(HANDOFF_LOGS)/model.sdc
	VIEW=liberty VIEW_OUT=$(HANDOFF)/cde_engine_ss.lib VIEW_SDC=$(HANDOFF_LOGS)/model.sdc $(VIEW_ENV) \
	  $(LAYOUT_BATCH) flow/scripts/handoff.tcl > $(HANDOFF_LOGS)/liberty.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/liberty.log; exit 1)
	pids=""; \
	for pair in $(HANDOFF_SDCS); do \
	  mode=$${pair%%:*}; \
	  VIEW=sdc VIEW_OUT=$(HANDOFF)/cde_engine_$$mode.sdc VIEW_SDC=$${pair#*:} $(VIEW_ENV) \
	    sta -no_init -exit flow/scripts/handoff.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { tail -20 $(HANDOFF_LOGS)/sdc_*.log; exit 1; }; done
	python3 signoff/scripts/vt_mix.py "final netlist=$(HANDOFF)/cde_engine.v" "final layout=$(HANDOFF_MASTERS)" \
	  $(VT_TABLE) --output $(HANDOFF)/vt_mix.rst \
	  --comment "Generated by signoff/scripts/vt_mix.py (make $(TABLES_TARGET)). Do not edit." \
	  --preamble "$(VT_PREAMBLE)"
	python3 signoff/scripts/pin_table.py $(HANDOFF_DEF) --run "$(HANDOFF_RUN)" $(PIN_TABLE_ARGS) --output $(HANDOFF)/pin_order.rst
	sha256sum --quiet -c $(HANDOFF_LOGS)/final.sha256 \
	  || { echo "handoff: the final layout changed while its views were written; run make handoff again"; exit 1; }
	cd $(HANDOFF) && sha256sum cde_engine.gds cde_engine.lef cde_engine.v cde_engine_ss.lib cde_engine.spef \
	  cde_engine_func.sdc cde_engine_shift.sdc vt_mix.rst pin_order.rst > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# Checks of the views. Every check runs, and any failing fails the target.
handoff-check:
	mkdir -p $(HANDOFF_LOGS)
	@failed=""; \
	echo "== LEF against the final DEF, the frozen outline and the M9 straps"; \
	python3 signoff/scripts/check_lef.py --lef $(HANDOFF)/cde_engine.lef --def $(HANDOFF_DEF) \
	  --tech-lef $(LIBS_TECH_LEF) $(LEF_LIMITS) > $(HANDOFF_LOGS)/check_lef.log 2>&1 || failed="$$failed lef"; \
	cat $(HANDOFF_LOGS)/check_lef.log; \
	echo "== Pin table of doc/pin_order.rst against the final DEF"; \
	python3 signoff/scripts/pin_table.py $(HANDOFF_DEF) --run "$(HANDOFF_RUN)" --output $(HANDOFF_LOGS)/pin_order.rst \
	  --against doc/pin_order.rst $(PIN_TABLE_ARGS) > $(HANDOFF_LOGS)/pin_table.log 2>&1 || failed="$$failed pins"; \
	cat $(HANDOFF_LOGS)/pin_table.log; \
	$(RELEASE_LEF_CHECK) \
	echo "== Vt mix of the final netlist and layout, and $(VT_DOC) against it"; \
	python3 signoff/scripts/vt_mix.py "final netlist=$(HANDOFF)/cde_engine.v" "final layout=$(HANDOFF_MASTERS)" \
	  $(VT_TABLE) --output $(HANDOFF_LOGS)/vt_mix.rst --against $(VT_DOC) \
	  > $(HANDOFF_LOGS)/vt_mix.log 2>&1 || failed="$$failed vt-mix"; \
	cat $(HANDOFF_LOGS)/vt_mix.log; \
	PORT_SIDE=flat NETLIST=$(HANDOFF)/cde_engine.v SPEF=$(HANDOFF)/cde_engine.spef PORT_TABLE=$(HANDOFF_LOGS)/ports_flat.txt \
	  $(PORT_ENV) sta -no_init -exit signoff/scripts/port_timing.tcl > $(HANDOFF_LOGS)/ports_flat.log 2>&1 & flat=$$!; \
	echo "== SDC of each mode against the project's, slack by slack on the hand-off netlist at SS"; \
	for pair in $(HANDOFF_SDCS); do \
	  mode=$${pair%%:*}; \
	  pids=""; \
	  for side in project handoff; do \
	    if [ $$side = project ]; then sdc=$${pair#*:}; else sdc=$(HANDOFF)/cde_engine_$$mode.sdc; fi; \
	    NETLIST=$(HANDOFF)/cde_engine.v SPEF=$(HANDOFF)/cde_engine.spef SDC_FILE=$$sdc \
	      SLACK_TABLE=$(HANDOFF_LOGS)/slacks_$${mode}_$$side.txt LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	      sta -no_init -exit signoff/scripts/sdc_slacks.tcl > $(HANDOFF_LOGS)/slacks_$${mode}_$$side.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  ran=0; for pid in $$pids; do wait $$pid || ran=1; done; \
	  if [ $$ran -ne 0 ]; then \
	    grep -h -E "^(FAIL|Error)" $(HANDOFF_LOGS)/slacks_$${mode}_*.log; \
	    echo "FAIL sdc: the $$mode slack tables were not written"; failed="$$failed sdc-$$mode"; \
	  else \
	    tclsh signoff/scripts/check_sdc.tcl $$mode $(HANDOFF_LOGS)/slacks_$${mode}_project.txt \
	      $(HANDOFF_LOGS)/slacks_$${mode}_handoff.txt || failed="$$failed sdc-$$mode"; \
	  fi; \
	done; \
	echo "== Liberty model against flat timing of the routed block at SS"; \
	PORT_SIDE=model MODEL_LIB=$(HANDOFF)/cde_engine_ss.lib WORK=$(abspath $(HANDOFF_LOGS)) \
	  PORT_TABLE=$(HANDOFF_LOGS)/ports_model.txt $(PORT_ENV) sta -no_init -exit signoff/scripts/port_timing.tcl \
	  > $(HANDOFF_LOGS)/ports_model.log 2>&1; model=$$?; \
	wait $$flat; flat=$$?; \
	if [ $$flat -ne 0 -o $$model -ne 0 ]; then \
	  grep -h -E "^(FAIL|Error)" $(HANDOFF_LOGS)/ports_flat.log $(HANDOFF_LOGS)/ports_model.log; \
	  echo "FAIL liberty: the port timing did not run (flat $$flat, model $$model)"; failed="$$failed liberty"; \
	else \
	  tclsh signoff/scripts/check_liberty.tcl $(HANDOFF_LOGS)/ports_flat.txt $(HANDOFF_LOGS)/ports_model.txt \
	    $(HANDOFF_LOGS)/check_liberty.txt || failed="$$failed liberty"; \
	fi; \
	$(LIBERTY_SESSION_CHECK) \
	echo "== Netlist equivalent to the RTL"; \
	RTL_FILES="$(RTL_FILES)" LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" EQUIV_REGISTERS=$(HANDOFF_REGISTERS) \
	  $(EQUIV_RUN) $(BUILD)/equiv/$(FLOW_VARIANT)_final $(HANDOFF)/cde_engine.v $(SYNTH_DIR)/stages $(ROTATORS) $(THREADS) \
	  > $(HANDOFF_LOGS)/equiv.log 2>&1 \
	  && echo "netlist: $(HANDOFF)/cde_engine.v equals the RTL ($(HANDOFF_LOGS)/equiv.log)" \
	  || { failed="$$failed equivalence"; echo "FAIL netlist: not proved equal to the RTL"; tail -3 $(HANDOFF_LOGS)/equiv.log; }; \
	echo "== GDS"; \
	$(PYTHON_EXE) signoff/scripts/check_gds.py $(HANDOFF)/cde_engine.gds --def $(HANDOFF_DEF) --macros $(SRAM_COUNT) \
	  > $(HANDOFF_LOGS)/check_gds.log 2>&1 || failed="$$failed gds"; \
	cat $(HANDOFF_LOGS)/check_gds.log; \
	count=$$(echo $$failed | wc -w); \
	echo "handoff-check: $$(( $(HANDOFF_CHECKS) - count )) passed, $$count failed$${failed:+ (}$${failed# }$${failed:+)}"; \
	test -z "$$failed"

# Generated tables of the documents, from the views of the last make handoff
handoff-tables:
	test -s $(HANDOFF)/pin_order.rst -a -s $(HANDOFF)/vt_mix.rst
	$(if $(PIN_DOC),cp $(HANDOFF)/pin_order.rst $(PIN_DOC))
	cp $(HANDOFF)/vt_mix.rst $(VT_DOC)

# Every check above must fail on a broken view, made from the views of the
# last make handoff. A broken view that its check passes, or a check that
# ends without its verdict line, fails the target. An equivalence check that
# fails without an answer is listed apart, since it proves no difference.
handoff-bad:
	test -s $(HANDOFF_LOGS)/ports_flat.txt -a -s $(HANDOFF_LOGS)/slacks_func_project.txt \
	  || { echo "handoff-bad: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@failed=""; undecided=""; total=0; \
	expect_fail() { \
	  label=$$1; shift; total=$$((total + 1)); \
	  if "$$@" > $(HANDOFF_BAD)/$$label.log 2>&1; then \
	    echo "handoff-bad: the check passed $$label"; failed="$$failed $$label"; \
	  elif grep -q -E "^FAIL|^equiv: .* differs from the RTL" $(HANDOFF_BAD)/$$label.log; then \
	    echo "$$label:"; grep -m3 -E "^FAIL|^equiv: .* differs from the RTL" $(HANDOFF_BAD)/$$label.log | sed 's/^/  /'; \
	  elif grep -q -E "^equiv: .* gave no answer" $(HANDOFF_BAD)/$$label.log; then \
	    echo "$$label: the check failed without an answer, so the difference is not proved"; \
	    undecided="$$undecided $$label"; \
	  else \
	    echo "handoff-bad: the check of $$label ended without a verdict"; tail -3 $(HANDOFF_BAD)/$$label.log; \
	    failed="$$failed $$label"; \
	  fi; \
	}; \
	for kind in lef_size lef_pin lef_supply lef_obstruction; do \
	  python3 tests/cases/handoff_bad/make_bad.py $$kind $(HANDOFF)/cde_engine.lef $(HANDOFF_BAD)/$$kind.lef || exit 1; \
	  expect_fail $$kind python3 signoff/scripts/check_lef.py --lef $(HANDOFF_BAD)/$$kind.lef --def $(HANDOFF_DEF) \
	    --tech-lef $(LIBS_TECH_LEF) $(LEF_LIMITS); \
	done; \
	for kind in $(PIN_BAD_KINDS); do \
	  python3 tests/cases/handoff_bad/make_bad.py $$kind $(HANDOFF_DEF) $(HANDOFF_BAD)/$$kind.def || exit 1; \
	  expect_fail $$kind python3 signoff/scripts/pin_table.py $(HANDOFF_BAD)/$$kind.def --run "a broken DEF" \
	    --output $(HANDOFF_BAD)/pin_order.rst --against doc/pin_order.rst $(PIN_TABLE_ARGS); \
	done; \
	for kind in $(RELEASE_LEF_BAD_KINDS); do \
	  python3 tests/cases/handoff_bad/make_bad.py $$kind $(HANDOFF)/cde_engine.lef $(HANDOFF_BAD)/$$kind.lef || exit 1; \
	  expect_fail $$kind $(call LEF_COMPARE,$(HANDOFF_BAD)/$$kind.lef,$(HANDOFF_BAD)/$$kind.txt); \
	done; \
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(HANDOFF_BAD)/model.sdc; \
	VIEW_OUT=$(HANDOFF_BAD)/no_parasitics.lib VIEW_SDC=$(HANDOFF_BAD)/model.sdc $(VIEW_ENV) \
	  $(LAYOUT_BATCH) tests/cases/handoff_bad/model_without_parasitics.tcl > $(HANDOFF_BAD)/no_parasitics_lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_BAD)/no_parasitics_lib.log; exit 1; }; \
	python3 tests/cases/handoff_bad/make_bad.py liberty_clock $(HANDOFF)/cde_engine_ss.lib $(HANDOFF_BAD)/liberty_clock.lib || exit 1; \
	check_model() { \
	  PORT_SIDE=model MODEL_LIB=$(HANDOFF_BAD)/$$1.lib WORK=$(abspath $(HANDOFF_BAD)) PORT_TABLE=$(HANDOFF_BAD)/ports_$$1.txt \
	    $(PORT_ENV) sta -no_init -exit signoff/scripts/port_timing.tcl > $(HANDOFF_BAD)/ports_$$1.log 2>&1 \
	    || { grep -h "^FAIL" $(HANDOFF_BAD)/ports_$$1.log; return 1; }; \
	  tclsh signoff/scripts/check_liberty.tcl $(HANDOFF_LOGS)/ports_flat.txt $(HANDOFF_BAD)/ports_$$1.txt \
	    $(HANDOFF_BAD)/check_$$1.txt; \
	}; \
	for kind in no_parasitics liberty_clock; do \
	  expect_fail $$kind check_model $$kind; \
	done; \
	$(LIBERTY_SESSION_BAD) \
	python3 tests/cases/handoff_bad/make_bad.py sdc_case $(HANDOFF)/cde_engine_func.sdc $(HANDOFF_BAD)/sdc_case.sdc || exit 1; \
	check_sdc() { \
	  NETLIST=$(HANDOFF)/cde_engine.v SPEF=$(HANDOFF)/cde_engine.spef SDC_FILE=$(HANDOFF_BAD)/$$1.sdc \
	    SLACK_TABLE=$(HANDOFF_BAD)/slacks_$$1.txt LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	    sta -no_init -exit signoff/scripts/sdc_slacks.tcl > $(HANDOFF_BAD)/slacks_$$1.log 2>&1 \
	    || { grep -h "^Error" $(HANDOFF_BAD)/slacks_$$1.log; echo "FAIL sdc: no slack table"; return 1; }; \
	  tclsh signoff/scripts/check_sdc.tcl func $(HANDOFF_LOGS)/slacks_func_project.txt $(HANDOFF_BAD)/slacks_$$1.txt; \
	}; \
	expect_fail sdc_case check_sdc sdc_case; \
	python3 tests/cases/handoff_bad/make_bad.py vt_table $(VT_DOC) $(HANDOFF_BAD)/vt_table.rst || exit 1; \
	expect_fail vt_table python3 signoff/scripts/vt_mix.py "final netlist=$(HANDOFF)/cde_engine.v" \
	  "final layout=$(HANDOFF_MASTERS)" $(VT_TABLE) --output $(HANDOFF_BAD)/vt_mix.rst --against $(HANDOFF_BAD)/vt_table.rst; \
	python3 tests/cases/handoff_bad/make_bad.py netlist_slvt $(HANDOFF)/cde_engine.v $(HANDOFF_BAD)/netlist_slvt.v || exit 1; \
	expect_fail netlist_slvt python3 signoff/scripts/vt_mix.py "final netlist=$(HANDOFF_BAD)/netlist_slvt.v" $(VT_TABLE) \
	  --output $(HANDOFF_BAD)/vt_netlist.rst; \
	for kind in $(NETLIST_BAD_KINDS); do \
	  python3 tests/cases/handoff_bad/make_bad.py $$kind $(HANDOFF)/cde_engine.v $(HANDOFF_BAD)/$$kind.v || exit 1; \
	  expect_fail $$kind env RTL_FILES="$(RTL_FILES)" LIBS_SS="$(LIBS_SS)" LIBS_MACRO="$(LIBS_MACRO)" \
	    EQUIV_REGISTERS=$(HANDOFF_REGISTERS) \
	    $(EQUIV_RUN) $(BUILD)/equiv/$(FLOW_VARIANT)_bad $(HANDOFF_BAD)/$$kind.v $(SYNTH_DIR)/stages $(ROTATORS) $(THREADS); \
	done; \
	$(REGISTERS_BAD_CASE) \
	for kind in gds_slvt gds_sram gds_outline; do \
	  $(PYTHON_EXE) tests/cases/handoff_bad/make_bad.py $$kind $(HANDOFF)/cde_engine.gds $(HANDOFF_BAD)/$$kind.gds || exit 1; \
	  expect_fail $$kind $(PYTHON_EXE) signoff/scripts/check_gds.py $(HANDOFF_BAD)/$$kind.gds --def $(HANDOFF_DEF) \
	    --macros $(SRAM_COUNT); \
	  rm -f $(HANDOFF_BAD)/$$kind.gds; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "handoff-bad: $$(( total - count )) of $$total broken views failed their check$${failed:+, passed:$$failed}$${undecided:+, without a proof of the difference:$$undecided}"; \
	test -z "$$failed"

# SHA-256 rows of the views and the final DEF for the notes of a release,
# from the views of the last make handoff, read back by the script that make
# release-sums runs
HANDOFF_SUMS_ROWS = $(HANDOFF_LOGS)/release_sums_rows.rst
.PHONY: handoff-sums-table
handoff-sums-table:
	test -s $(HANDOFF)/SHA256SUMS || { echo "$@: make $(HANDOFF_TARGET) writes the views"; exit 1; }
	sha256sum --quiet -c $(HANDOFF_LOGS)/final.sha256 \
	  || { echo "$@: the final layout changed after its views were written; run make $(HANDOFF_TARGET) again"; exit 1; }
	cd $(HANDOFF) && sha256sum --quiet -c SHA256SUMS \
	  || { echo "$@: a view differs from SHA256SUMS; run make $(HANDOFF_TARGET) again"; exit 1; }
	for view in $(RELEASE_VIEWS); do \
	  echo "   * - \`\`$$view\`\`"; \
	  echo "     - \`\`$$(sha256sum < $(HANDOFF)/$$view | cut -d' ' -f1)\`\`"; \
	done > $(HANDOFF_SUMS_ROWS)
	echo "   * - \`\`6_final.def\`\` (the final database as DEF, not a view)" >> $(HANDOFF_SUMS_ROWS)
	echo "     - \`\`$$(sha256sum < $(RESULTS)/6_final.def | cut -d' ' -f1)\`\`" >> $(HANDOFF_SUMS_ROWS)
	python3 signoff/scripts/release_sums.py $(HANDOFF_SUMS_ROWS) \
	  $(call RELEASE_FILES,$(HANDOFF),$(FLOW_VARIANT)) > $(HANDOFF_SUMS_ROWS:.rst=.log)
	tail -1 $(HANDOFF_SUMS_ROWS:.rst=.log)
	cat $(HANDOFF_SUMS_ROWS)

# Views and final DEF of each release against the SHA-256 tables of its
# notes, from the views of the last make handoff, eco-handoff, GRADE=1g
# handoff, SPARES=1 handoff, SPARES=1 revision1-handoff, SPARES=1 FIX=1
# handoff and GRADE=1g FIX=1 handoff. Release 1.4 joins once REVISION1_NOTES
# names its notes. The bad case holds release 1.0's views to the grade's
# notes.
RELEASE_VIEWS := cde_engine.gds cde_engine.lef cde_engine.v cde_engine_ss.lib cde_engine.spef \
  cde_engine_func.sdc cde_engine_shift.sdc vt_mix.rst pin_order.rst
RELEASE_FILES = $(foreach view,$(RELEASE_VIEWS),$(view)=$(1)/$(view)) 6_final.def=$(FLOW_WORK)/results/asap7/cde_engine/$(2)/6_final.def
.PHONY: release-sums release-sums-bad
release-sums:
	status=0; \
	python3 signoff/scripts/release_sums.py doc/release_1_0.rst $(call RELEASE_FILES,$(BUILD)/handoff,rotators1) || status=1; \
	python3 signoff/scripts/release_sums.py doc/release_1_1.rst $(call RELEASE_FILES,$(BUILD)/handoff_sat,sat_units) || status=1; \
	python3 signoff/scripts/release_sums.py doc/release_1_2.rst $(call RELEASE_FILES,$(BUILD)/handoff_1g,grade1g) || status=1; \
	python3 signoff/scripts/release_sums.py doc/release_1_3.rst $(call RELEASE_FILES,$(BUILD)/handoff_spares,spares) || status=1; \
	$(if $(REVISION1_NOTES),python3 signoff/scripts/release_sums.py $(REVISION1_NOTES) \
	  $(call RELEASE_FILES,$(BUILD)/handoff_revision1,revision1) || status=1,echo "release sums: release 1.4 left out, REVISION1_NOTES names no notes yet"); \
	python3 signoff/scripts/release_sums.py doc/release_1_5.rst $(call RELEASE_FILES,$(BUILD)/handoff_1_5,release_1_5) || status=1; \
	python3 signoff/scripts/release_sums.py doc/release_1_6.rst $(call RELEASE_FILES,$(BUILD)/handoff_1_6,release_1_6) || status=1; \
	exit $$status
release-sums-bad:
	if python3 signoff/scripts/release_sums.py doc/release_1_2.rst $(call RELEASE_FILES,$(BUILD)/handoff,rotators1) \
	  > $(BUILD)/release_sums_bad.log 2>&1; then \
	  echo "release-sums-bad: release 1.0's views passed as the grade's"; exit 1; fi
	grep -c "^FAIL" $(BUILD)/release_sums_bad.log | sed 's/$$/ files of release 1.0 differ from the grade'"'"'s notes/'
