# directed test of the APB side's resets on release 1.6's sources
APB_TEST := $(GATED)/apb_reset
APB_TEST_SOURCES := tests/apb_reset/apb_reset_tb.sv tests/apb_reset/files.f tests/apb_reset/run.sh
APB_TEST_SIM := SIM_THREADS=1 SIM_BUILD_THREADS=1

.PHONY: test-apb-reset
test-apb-reset: $(GATED_SRC)/patched $(APB_TEST_SOURCES)
	mkdir -p $(APB_TEST)
	$(APB_TEST_SIM) tests/apb_reset/run.sh > $(APB_TEST)/test.log 2>&1; status=$$?; \
	grep "^check " $(APB_TEST)/test.log; grep -m 5 "^FAIL" $(APB_TEST)/test.log; \
	grep -q "^BENCH PASS" $(APB_TEST)/test.log && exit $$status; \
	echo "test-apb-reset: failed, see $(APB_TEST)/test.log"; exit 1

# command_waiting without its reset, planted in a copy. The test must fail
# on it with BUSY reading 1 after an APB reset that falls in the clear after
# a core reset, and must not fail where the APB reset comes alone.
APB_MUTANT := $(APB_TEST)/waiting_reset_lost
APB_MUTANT_SAYS := BUSY reads 1 in the first transfer after the APB reset, during the clear

.PHONY: test-apb-reset-fails
test-apb-reset-fails: $(GATED_SRC)/patched $(APB_TEST_SOURCES) tests/cases/apb_reset/waiting_reset_lost.patch
	rm -rf $(APB_MUTANT)
	mkdir -p $(APB_MUTANT)/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(APB_MUTANT)/src/
	patch -s -p4 -d $(APB_MUTANT)/src < tests/cases/apb_reset/waiting_reset_lost.patch
	! diff -q $(GATED_SRC)/rtl/top/rdr_apb.sv $(APB_MUTANT)/src/rtl/top/rdr_apb.sv > /dev/null
	sed 's#^$(GATED_SRC)/#$(APB_MUTANT)/src/#' tests/apb_reset/files.f > $(APB_MUTANT)/files.f
	! grep -q "^$(GATED_SRC)/" $(APB_MUTANT)/files.f
	if APB_RESET_FILES=$(APB_MUTANT)/files.f $(APB_TEST_SIM) tests/apb_reset/run.sh > $(APB_MUTANT)/test.log 2>&1; then \
		grep "^check " $(APB_MUTANT)/test.log; echo "the APB reset test passed with command_waiting unreset"; exit 1; fi
	grep -q "^BENCH FAIL" $(APB_MUTANT)/test.log
	grep -m 2 "^FAIL apb_in_clear\[[0-9]*\] at [0-9.]* ns: $(APB_MUTANT_SAYS)$$" $(APB_MUTANT)/test.log
	grep -m 2 "^FAIL both_together\[[0-9]*\] at [0-9.]* ns: $(APB_MUTANT_SAYS)$$" $(APB_MUTANT)/test.log
	@! grep "^FAIL apb_alone" $(APB_MUTANT)/test.log || { echo "the APB reset test failed where the APB reset comes alone"; exit 1; }
	@echo "test-apb-reset-fails: command_waiting without its reset caught at $$(grep -c "^FAIL apb_in_clear.*: $(APB_MUTANT_SAYS)$$" $(APB_MUTANT)/test.log) of $$(sed -n 's/^check apb_in_clear: \([0-9]*\) points$$/\1/p' $(APB_MUTANT)/test.log) points with the APB reset in the clear and $$(grep -c "^FAIL both_together.*: $(APB_MUTANT_SAYS)$$" $(APB_MUTANT)/test.log) with both resets together, and at none with the APB reset alone"
