# CI of the tall top: its synthesis and floorplan over release 1.6's bank,
# the floorplan written as DEF, and the floorplan and scan check on it. The
# early sign-off run on that DEF is a step of its own in tests/ci.sh.
TALL_CI := $(TALL)/ci
TALL_FLOORPLAN_DEF := $(TALL_TOP)/floorplan.def
TALL_FLOW_TOP_LAYER := $(shell awk '$$2 == "MAX_ROUTING_LAYER" { print $$4 }' flow/tall/config.mk)

# floorplan and scan targets that flow/tall/check_floorplan.tcl holds the tall
# top to: rows from north to south with their orientation and banks from the
# west, the columns, the spines and the middle channel by row, and the bank
# of each group of four chains in the RTL's order
TALL_CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(GATED_BANK)/views/rdr_bank.lef
TALL_CHECK_SETTINGS := CHECK_LEFS="$(TALL_CHECK_LEFS)" \
	ASPECT="1.8 2.2" CHANNEL="0 12" GRID_LAYER=M5 \
	ROWS="{A-north R0 u_bank_n0 u_bank_n1} {A-south MX u_bank_s0 u_bank_s1} {B-north R0 u_bank_n2 u_bank_n3} {B-south MX u_bank_s2 u_bank_s3}" \
	COLUMNS="{u_bank_n0 u_bank_s0 u_bank_n2 u_bank_s2} {u_bank_n1 u_bank_s1 u_bank_n3 u_bank_s3}" \
	SPINES="A-north A-south B-north B-south" MIDDLE_CHANNEL="A-south B-north" \
	PIN_EDGES="west M4 {hdr_* verdict_* clk rst_n} north M5 {pclk presetn apb_* scan_*}" \
	TOP_LAYER=M7 FLOW_TOP_LAYER=$(TALL_FLOW_TOP_LAYER) SUPPLY_LAYER=M9 \
	CHAINS=33 BANK_CHAINS=4 CHAIN_BANKS="u_bank_n0 u_bank_n1 u_bank_n2 u_bank_n3 u_bank_s0 u_bank_s1 u_bank_s2 u_bank_s3"
tall_floorplan_check = $(TALL_CHECK_SETTINGS) CHECK_DEF=$(1) \
	$(OPENROAD_EXE) -exit -no_init flow/tall/check_floorplan.tcl > $(2) 2>&1

.PHONY: ci-tall check-floorplan-tall test-check-floorplan-tall
ci-tall: $(TALL_SRC)/patched
	@test -s $(GATED_BANK)/views/rdr_bank.lef || { echo "ci-tall: no views of release 1.6's bank in $(GATED_BANK)/views; make bank-gated first"; exit 1; }
	$(TALL_MAKE) floorplan-top $(TALL_FLOORPLAN_DEF)
	$(MAKE) --no-print-directory check-floorplan-tall

check-floorplan-tall:
	@test -s $(TALL_FLOORPLAN_DEF) || { echo "check-floorplan-tall: no $(TALL_FLOORPLAN_DEF); make ci-tall first"; exit 1; }
	mkdir -p $(TALL_CI)
	$(call tall_floorplan_check,$(TALL_FLOORPLAN_DEF),$(TALL_CI)/floorplan.log) \
		|| { grep -E "^check fail|Error" $(TALL_CI)/floorplan.log; exit 1; }
	@grep -E "^(outline|row|channel|spine|pins|layers|chain|check_floorplan)" $(TALL_CI)/floorplan.log

# The check must fail on two copies of the floorplan: column 0 moved west by
# 63 M5 pitches, so that every column channel is 13.02 um wide, and u_bank_s2
# of row B-south turned R0. The moved banks stay inside the core and on the
# grid, but also cover the row ends of the hub column and stand west of the
# last north pins, which the check reports as well.
test-check-floorplan-tall: check-floorplan-tall
	GOOD_DEF=$(TALL_FLOORPLAN_DEF) CHANNEL_DEF=$(TALL_CI)/channel.def ORIENT_DEF=$(TALL_CI)/orient.def \
		CHECK_LEFS="$(TALL_CHECK_LEFS)" \
		$(OPENROAD_EXE) -exit -no_init tests/cases/floorplan_tall_bad.tcl > $(TALL_CI)/bad.log 2>&1 \
		|| { tail -5 $(TALL_CI)/bad.log; exit 1; }
	if $(call tall_floorplan_check,$(TALL_CI)/channel.def,$(TALL_CI)/channel_check.log); \
		then echo "the check passed a 13 um channel"; exit 1; fi
	grep "^check fail" $(TALL_CI)/channel_check.log
	grep -q "^check fail: channel u_bank_n0 to u_bank_n1 of 13.02 um" $(TALL_CI)/channel_check.log
	if $(call tall_floorplan_check,$(TALL_CI)/orient.def,$(TALL_CI)/orient_check.log); \
		then echo "the check passed a bank of row B-south in R0"; exit 1; fi
	grep "^check fail" $(TALL_CI)/orient_check.log
	grep -q "^check fail: u_bank_s2 in row B-south is R0, expected MX" $(TALL_CI)/orient_check.log
