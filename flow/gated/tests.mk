# tests of release 1.6's gated SRAM clocks, on build/gated/src
SRAM_GATE := $(GATED)/sram_gate
SRAM_GATE_CHECK := tests/sram_gate/check.sh
SRAM_GATE_SOURCES := $(wildcard tests/sram_gate/*.sv tests/sram_gate/*.sh)
SRAM_GATE_SIM := SIM_THREADS=1 SIM_BUILD_THREADS=1

.PHONY: test-sram-gate
test-sram-gate: $(GATED_SRC)/patched $(SRAM_GATE_SOURCES)
	rm -rf $(SRAM_GATE)
	$(SRAM_GATE_SIM) $(SRAM_GATE_CHECK) $(GATED_SRC) $(SRAM_GATE)

# bad wrappers, each in its own copy of build/gated/src: the tests must fail
# on it, that test among them, with the clock monitor's message in those runs
SRAM_GATE_FAULTS := $(GATED)/sram_gate_faults
SRAM_GATE_FAULT_NAMES := $(basename $(notdir $(wildcard tests/cases/sram_gate/*.patch)))

SRAM_GATE_SAYS_enable_late := enable or scan_en high without a macro clock pulse
SRAM_GATE_TEST_enable_late := idle_read
SRAM_GATE_RUNS_enable_late := wrapper bank

SRAM_GATE_SAYS_clock_ungated := macro clock pulsed with enable and scan_en low
SRAM_GATE_TEST_clock_ungated := idle_read
SRAM_GATE_RUNS_clock_ungated := wrapper bank

SRAM_GATE_SAYS_scan_en_ignored := enable or scan_en high without a macro clock pulse
SRAM_GATE_TEST_scan_en_ignored := shift_clocks
SRAM_GATE_RUNS_scan_en_ignored := wrapper

.PHONY: test-sram-gate-fails
test-sram-gate-fails: $(GATED_SRC)/patched $(addprefix sram-gate-fault-,$(SRAM_GATE_FAULT_NAMES))
	@echo "every planted wrapper fault was caught: $(SRAM_GATE_FAULT_NAMES)"

sram-gate-fault-%: $(GATED_SRC)/patched $(SRAM_GATE_SOURCES) tests/cases/sram_gate/%.patch
	@test -n "$(SRAM_GATE_SAYS_$*)" || { echo "FAIL $*: no expected message in flow/gated/tests.mk"; exit 1; }
	rm -rf $(SRAM_GATE_FAULTS)/$*
	mkdir -p $(SRAM_GATE_FAULTS)/$*/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(SRAM_GATE_FAULTS)/$*/src/
	patch -s -p4 -d $(SRAM_GATE_FAULTS)/$*/src < tests/cases/sram_gate/$*.patch
	@if $(SRAM_GATE_SIM) $(SRAM_GATE_CHECK) $(SRAM_GATE_FAULTS)/$*/src $(SRAM_GATE_FAULTS)/$*/runs \
		> $(SRAM_GATE_FAULTS)/$*/check.txt 2>&1; then \
		sed 's/^/$*: /' $(SRAM_GATE_FAULTS)/$*/check.txt; echo "FAIL $*: the tests passed"; exit 1; fi
	@sed 's/^/$*: /' $(SRAM_GATE_FAULTS)/$*/check.txt
	@grep -q "^FAIL $(SRAM_GATE_TEST_$*):" $(SRAM_GATE_FAULTS)/$*/runs/wrapper.log \
		|| { echo "FAIL $*: $(SRAM_GATE_TEST_$*) passed"; exit 1; }
	@for run in $(SRAM_GATE_RUNS_$*); do \
		grep -q "u_clock_monitor: edge [0-9]*: $(SRAM_GATE_SAYS_$*)" $(SRAM_GATE_FAULTS)/$*/runs/$$run.log \
			|| { echo "FAIL $*: no \"$(SRAM_GATE_SAYS_$*)\" in the $$run run"; exit 1; }; \
	done
	@echo "CAUGHT $*: $(SRAM_GATE_TEST_$*) failed with \"$(SRAM_GATE_SAYS_$*)\""
