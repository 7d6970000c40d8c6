# Release 1.4: hand-off views of the metal fix's final layout, written and
# checked by the scripts of release 1.0 with release 1.3's rules, and the
# rows of their SHA-256 table for the release notes

REVISION1_HANDOFF_DIR := $(BUILD)/handoff_revision1
# The release notes that hold 1.4's SHA-256 table, for make release-sums
REVISION1_NOTES := doc/release_1_4.rst
# Views and their broken copies, in the full sign-off run
REVISION1_HANDOFF := revision1-handoff revision1-handoff-bad

REVISION1_VIEWS = $(MAKE) --no-print-directory SPARES=1 HANDOFF_FIX=$(REVISION1_FIX) RESULTS=$(REVISION1_RESULTS) \
  HANDOFF=$(REVISION1_HANDOFF_DIR) HANDOFF_BAD=$(BUILD)/handoff_revision1_bad RTL_FILES="$(REVISION1_RTL)" \
  SYNTH_DIR=$(REVISION1_SYNTH) FLOW_VARIANT=$(REVISION1_VARIANT) VT_DOC=doc/vt_mix_revision1.rst \
  HANDOFF_RUN="the release 1.4 metal fix that make SPARES=1 revision1-final builds"

.PHONY: revision1-handoff revision1-handoff-check revision1-handoff-bad revision1-handoff-tables revision1-sums-table

ifeq ($(SPARES),)
revision1-handoff revision1-handoff-check revision1-handoff-bad revision1-handoff-tables revision1-sums-table:
	@echo "$@ takes the views of the release 1.4 metal fix: make SPARES=1 $@"; exit 1
else

# The views are compared with release 1.3's and proved against the
# synthesized patched RTL, and neither is built here
revision1-handoff:
	test -s $(REVISION1_SYNTH)/cde_engine.v || { echo "$@: make SPARES=1 revision1-synth writes $(REVISION1_SYNTH)/cde_engine.v"; exit 1; }
	test -s $(BUILD)/handoff_spares/cde_engine.lef || { echo "$@: make SPARES=1 handoff writes release 1.3's abstract"; exit 1; }
	$(REVISION1_VIEWS) handoff
revision1-handoff-check:
	$(REVISION1_VIEWS) handoff-check
revision1-handoff-bad:
	$(REVISION1_VIEWS) handoff-bad
revision1-handoff-tables:
	test -s $(REVISION1_HANDOFF_DIR)/vt_mix.rst
	cp $(REVISION1_HANDOFF_DIR)/vt_mix.rst doc/vt_mix_revision1.rst

# SHA-256 rows of the views and the final DEF for the release notes, read
# back by the script that make release-sums runs
REVISION1_SUMS_ROWS := $(REVISION1_HANDOFF_DIR)/logs/release_sums_rows.rst
revision1-sums-table:
	test -s $(REVISION1_HANDOFF_DIR)/SHA256SUMS || { echo "$@: make SPARES=1 revision1-handoff writes the views"; exit 1; }
	sha256sum --quiet -c $(REVISION1_HANDOFF_DIR)/logs/final.sha256 \
	  || { echo "$@: the final layout changed after its views were written; run make SPARES=1 revision1-handoff again"; exit 1; }
	cd $(REVISION1_HANDOFF_DIR) && sha256sum --quiet -c SHA256SUMS \
	  || { echo "$@: a view differs from SHA256SUMS; run make SPARES=1 revision1-handoff again"; exit 1; }
	for view in $(RELEASE_VIEWS); do \
	  echo "   * - \`\`$$view\`\`"; \
	  echo "     - \`\`$$(sha256sum < $(REVISION1_HANDOFF_DIR)/$$view | cut -d' ' -f1)\`\`"; \
	done > $(REVISION1_SUMS_ROWS)
	echo "   * - \`\`6_final.def\`\` (the final database as DEF, not a view)" >> $(REVISION1_SUMS_ROWS)
	echo "     - \`\`$$(sha256sum < $(REVISION1_RESULTS)/6_final.def | cut -d' ' -f1)\`\`" >> $(REVISION1_SUMS_ROWS)
	python3 signoff/scripts/release_sums.py $(REVISION1_SUMS_ROWS) \
	  $(call RELEASE_FILES,$(REVISION1_HANDOFF_DIR),$(REVISION1_VARIANT)) > $(REVISION1_SUMS_ROWS:.rst=.log)
	tail -1 $(REVISION1_SUMS_ROWS:.rst=.log)
	cat $(REVISION1_SUMS_ROWS)

endif
