# directed tests of the APB side's resets and crossing on the mended copy
CROSSING_APB := $(CROSSING)/apb_reset
CROSSING_APB_SOURCES := tests/apb_reset/apb_reset_tb.sv tests/apb_reset/crossing.f tests/apb_reset/run.sh \
	tests/apb_reset/summary.tcl
CROSSING_APB_SIM := SIM_THREADS=1 SIM_BUILD_THREADS=1
CROSSING_APB_SUMMARY := tclsh tests/apb_reset/summary.tcl

.PHONY: test-apb-reset
test-apb-reset: $(CROSSING_SRC)/patched $(CROSSING_APB_SOURCES)
	@grep -q "^$(CROSSING_SRC)/rtl/top/rdr_apb.sv$$" tests/apb_reset/crossing.f \
		|| { echo "$@: tests/apb_reset/crossing.f does not list $(CROSSING_SRC)"; exit 1; }
	@mkdir -p $(CROSSING_APB)
	@APB_RESET_FILES=tests/apb_reset/crossing.f $(CROSSING_APB_SIM) tests/apb_reset/run.sh \
		> $(CROSSING_APB)/test.log 2>&1; echo $$? > $(CROSSING_APB)/test.log.status
	@$(CROSSING_APB_SUMMARY) reset $@ $(CROSSING_SRC) $(CROSSING_APB)/test.log

# the mended copy with one patch of tests/cases/apb_reset, and the test on it:
# $(call crossing_apb_mutant,NAME)
define crossing_apb_mutant
@rm -rf $(CROSSING_APB)/$(1)
@mkdir -p $(CROSSING_APB)/$(1)/src
@cp -r $(CROSSING_SRC)/rtl $(CROSSING_SRC)/tb $(CROSSING_APB)/$(1)/src/
@patch -s -p1 -d $(CROSSING_APB)/$(1)/src < tests/cases/apb_reset/crossing_$(1).patch
@! diff -q $(CROSSING_SRC)/rtl/top/rdr_apb.sv $(CROSSING_APB)/$(1)/src/rtl/top/rdr_apb.sv > /dev/null \
	|| { echo "$@: the patch left rdr_apb.sv as it was"; exit 1; }
@sed 's#^$(CROSSING_SRC)/#$(CROSSING_APB)/$(1)/src/#' tests/apb_reset/crossing.f > $(CROSSING_APB)/$(1)/files.f
@grep -q "^$(CROSSING_APB)/$(1)/src/rtl/top/rdr_apb.sv$$" $(CROSSING_APB)/$(1)/files.f \
	&& ! grep -q "^$(CROSSING_SRC)/" $(CROSSING_APB)/$(1)/files.f \
	|| { echo "$@: the file list does not point at the patched copy"; exit 1; }
@APB_RESET_FILES=$(CROSSING_APB)/$(1)/files.f $(CROSSING_APB_SIM) tests/apb_reset/run.sh \
	> $(CROSSING_APB)/$(1)/test.log 2>&1; echo $$? > $(CROSSING_APB)/$(1)/test.log.status
endef

# command_waiting without its reset. The test must fail with BUSY reading 1
# after an APB reset that falls in the clear after a core reset, and must
# not fail where the APB reset comes alone.
.PHONY: test-apb-reset-fails
test-apb-reset-fails: $(CROSSING_SRC)/patched $(CROSSING_APB_SOURCES) \
		tests/cases/apb_reset/crossing_waiting_reset_lost.patch
	$(call crossing_apb_mutant,waiting_reset_lost)
	@$(CROSSING_APB_SUMMARY) reset-fails $@ $(CROSSING_APB)/waiting_reset_lost/src \
		$(CROSSING_APB)/waiting_reset_lost/test.log

# command_waiting held at 0. The test must fail on the strict check of
# core_alone, with BUSY reading 0 and CORE_READY 0 after a core reset
# inside the crossing.
.PHONY: test-apb-reset-waiting-held
test-apb-reset-waiting-held: $(CROSSING_SRC)/patched $(CROSSING_APB_SOURCES) \
		tests/cases/apb_reset/crossing_waiting_held.patch
	$(call crossing_apb_mutant,waiting_held)
	@$(CROSSING_APB_SUMMARY) waiting-held $@ $(CROSSING_APB)/waiting_held/src $(CROSSING_APB)/waiting_held/test.log

# One run for each skew setting, side by side, with clk at the faster
# grade's 889 ps: $(call crossing_apb_skew,LIST,FOLDER,SETTINGS). A setting
# is a late bit's name, or NAME=BIT:PS,BIT:PS,... with several bits late.
define crossing_apb_skew
@rm -rf $(2)
@mkdir -p $(2)
@for setting in $(3); do \
	name=$${setting%%=*}; \
	{ APB_RESET_FILES=$(1) $(CROSSING_APB_SIM) tests/apb_reset/run.sh +skew=$${setting#*=} +period_ns=0.889 \
		> $(2)/$$name.log 2>&1; echo $$? > $(2)/$$name.log.status; } & \
done; wait
endef

crossing_skew_logs = $(foreach setting,$(2),$(1)/$(firstword $(subst =, ,$(setting))).log)

# Bits late together. The request into clk is late by its bound and one clk
# edge (1.778 ns), and each bit into pclk by one pclk period, or in the
# last two settings by its bound and one pclk edge (20 ns).
CROSSING_SKEW_BITS := none command_hold command_ack core_version core_ready command_request
CROSSING_SKEW_TOGETHER := \
	request_hold=command_request:1778,command_hold:10000 \
	request_ack=command_request:1778,command_ack:10000 \
	hold_ack=command_hold:10000,command_ack:10000 \
	request_hold_ack=command_request:1778,command_hold:10000,command_ack:10000 \
	all_bits=command_request:1778,command_hold:10000,command_ack:10000,core_ready:10000,core_version:10000 \
	request_hold_ack_20ns=command_request:1778,command_hold:20000,command_ack:20000 \
	all_bits_20ns=command_request:1778,command_hold:20000,command_ack:20000,core_ready:20000,core_version:20000
CROSSING_SKEW_SETTINGS := $(CROSSING_SKEW_BITS) $(CROSSING_SKEW_TOGETHER)
CROSSING_SKEW_LOGS := $(call crossing_skew_logs,$(CROSSING_APB)/skew,$(CROSSING_SKEW_SETTINGS))

.PHONY: test-apb-skew
test-apb-skew: $(CROSSING_SRC)/patched $(CROSSING_APB_SOURCES)
	$(call crossing_apb_skew,tests/apb_reset/crossing.f,$(CROSSING_APB)/skew,$(CROSSING_SKEW_SETTINGS))
	@$(CROSSING_APB_SUMMARY) skew $@ $(CROSSING_SRC) $(CROSSING_SKEW_LOGS)

# Release 1.6's copy, whose core_ready and acknowledge fall at one clk edge
# and pass separate synchronizers. With core_ready late the test must fail
# with BUSY reading 0 and CORE_READY 0 after a core reset inside the crossing.
GATED_SKEW_BITS := core_ready command_ack core_version
GATED_SKEW_LOGS := $(call crossing_skew_logs,$(CROSSING_APB)/skew_release_1.6,$(GATED_SKEW_BITS))

.PHONY: test-apb-skew-fails
test-apb-skew-fails: $(GATED_SRC)/patched $(CROSSING_APB_SOURCES) tests/apb_reset/files.f
	@grep -q "^$(GATED_SRC)/rtl/top/rdr_apb.sv$$" tests/apb_reset/files.f \
		|| { echo "$@: tests/apb_reset/files.f does not list $(GATED_SRC)"; exit 1; }
	$(call crossing_apb_skew,tests/apb_reset/files.f,$(CROSSING_APB)/skew_release_1.6,$(GATED_SKEW_BITS))
	@$(CROSSING_APB_SUMMARY) skew-fails $@ $(GATED_SRC) $(GATED_SKEW_LOGS)
