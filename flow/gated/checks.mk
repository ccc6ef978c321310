SRAM_ACTIVITY := python3 flow/gated/sram_activity.py
SRAM_ACTIVITY_RUN ?= $(GATED_BANK_SIGNOFF)
SRAM_ACTIVITY_CASE := tests/cases/sram_activity_1.5.tcl
SRAM_ACTIVITY_TEST := $(BUILD)/gated/checks/sram_activity

# every SRAM clock pulses only in cycles with ce_in set, on a bank sign-off
# run with its power check
.PHONY: check-sram-activity
check-sram-activity:
	$(SRAM_ACTIVITY) check $(SRAM_ACTIVITY_RUN)

# release 1.5 clocks every SRAM on every cycle, so the check must fail on
# each of the eight
.PHONY: test-sram-activity-fails
test-sram-activity-fails:
	mkdir -p $(SRAM_ACTIVITY_TEST)
	if $(SRAM_ACTIVITY) check $(SRAM_ACTIVITY_CASE) > $(SRAM_ACTIVITY_TEST)/release_1.5.log; then \
		cat $(SRAM_ACTIVITY_TEST)/release_1.5.log; echo "the check passed release 1.5's SRAM clocks"; exit 1; fi
	cat $(SRAM_ACTIVITY_TEST)/release_1.5.log
	test "$$(grep -c ' FAIL$$' $(SRAM_ACTIVITY_TEST)/release_1.5.log)" -eq 8
	grep -qx "sram activity: 8 failures" $(SRAM_ACTIVITY_TEST)/release_1.5.log

# the committed case, taken again from release 1.5's bank run
SRAM_ACTIVITY_BASE_RUN ?= $(BUILD)/signoff/rdr_bank_metal_window

.PHONY: sram-activity-case
sram-activity-case:
	$(SRAM_ACTIVITY) extract $(SRAM_ACTIVITY_BASE_RUN) $(SRAM_ACTIVITY_CASE) \
		--name build/signoff/rdr_bank_metal_window --config signoff/rdr_bank_metal_window.toml

# power by group at both levels, release 1.5 against release 1.6; an empty
# POWER_NEW_BANK and POWER_NEW_TOP give the baseline alone, and an empty
# POWER_RECORD prints the tables
POWER_BASE_BANK ?= $(BUILD)/signoff/rdr_bank_metal_window
POWER_BASE_TOP ?= $(BUILD)/signoff/rdr_metal_window
POWER_NEW_BANK ?= $(GATED_BANK_SIGNOFF)
POWER_NEW_TOP ?= $(GATED_TOP_SIGNOFF)
POWER_RECORD ?= runs/power_1.6_groups.rst

.PHONY: power-record
power-record:
	python3 flow/gated/power_record.py --bank $(POWER_BASE_BANK) $(POWER_NEW_BANK) \
		--top $(POWER_BASE_TOP) $(POWER_NEW_TOP) $(if $(POWER_RECORD),--output $(POWER_RECORD))
