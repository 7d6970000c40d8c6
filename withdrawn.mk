# Releases 1.5 and 1.6: the patches in eco/withdrawn/ go onto copies of the
# release 1.4 and release 1.2 sources under build/, whose own sources,
# scripts and databases stay as they are. make SPARES=1 FIX=1 and make
# GRADE=1g FIX=1 lay them out.

.PHONY: release-1-5-src release-1-6-src

release-1-5-src: $(RELEASE_1_5_SRC)/design.json
$(RELEASE_1_5_SRC)/design.json: $(REVISION1_SRC)/design.json eco/withdrawn/rtl_1_5.patch eco/withdrawn/tb_1_5.patch \
    eco/withdrawn/design.py eco/withdrawn/runs_1_5.txt
	rm -rf $(RELEASE_1_5_SRC) && mkdir -p $(RELEASE_1_5_SRC)
	cp -r $(REVISION1_SRC)/rtl $(REVISION1_SRC)/tb $(REVISION1_SRC)/model $(REVISION1_SRC)/tests $(RELEASE_1_5_SRC)/
	for patch in eco/withdrawn/rtl_1_5.patch eco/withdrawn/tb_1_5.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_1_5_SRC) < $$patch || exit 1; \
	done
	python3 eco/withdrawn/design.py $(REVISION1_SRC)/design.json $@ $(REVISION1_SRC) $(RELEASE_1_5_SRC) eco/withdrawn/runs_1_5.txt \
	  flow/config_spares.mk sdc/cde_engine_func.sdc

release-1-6-src: $(RELEASE_1_6_SRC)/design.json
$(RELEASE_1_6_SRC)/design.json: $(GRADE_SRC)/design.json eco/withdrawn/rtl_1_6.patch eco/withdrawn/tb_1_6.patch \
    eco/withdrawn/design.py eco/withdrawn/runs_1_6.txt
	rm -rf $(RELEASE_1_6_SRC) && mkdir -p $(RELEASE_1_6_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(RELEASE_1_6_SRC)/
	for patch in eco/withdrawn/rtl_1_6.patch eco/withdrawn/tb_1_6.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_1_6_SRC) < $$patch || exit 1; \
	done
	python3 eco/withdrawn/design.py $(GRADE_SRC)/design.json $@ $(GRADE_SRC) $(RELEASE_1_6_SRC) eco/withdrawn/runs_1_6.txt \
	  flow/config_1_6.mk sdc/cde_engine_1g_func.sdc
