# checks on the final netlists
CHECKS := $(BUILD)/checks
CHECK_BANK_NETLIST ?= $(BANK_FINAL)/rdr_bank.v
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_SIMULATOR := tools/simulate_netlist.sh
CHECK_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# cell models for gate-level runs
# The kit models only the RVT cells, so the LVT and SLVT names are copies of
# them. Every flop gets 10 ps from clock to output in the copy, so that data
# never races a clock edge that is still passing the zero-delay tree.
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,\
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

$(CHECK_CELLS): $(CELL_MODELS) flow/checks.mk
	mkdir -p $(@D)
	cat $(CELL_MODELS) > $@.new
	for vt in L SL; do \
		awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $(CELL_MODELS) \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.new; \
	done
	sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' $@.new
	mv $@.new $@

# scan shift through every chain
SCAN_CHECK = python3 flow/check_scan_shift.py --simulator $(CHECK_SIMULATOR) \
	$(foreach model,$(CHECK_CELLS) $(CHECK_MACRO_MODELS),--models $(model))

.PHONY: scan-check-bank
scan-check-bank: $(CHECK_CELLS) $(CHECK_BANK_NETLIST)
	rm -rf $(CHECKS)/scan_bank
	$(SCAN_CHECK) --top rdr_bank --netlist $(CHECK_BANK_NETLIST) --work $(CHECKS)/scan_bank \
		> $(CHECKS)/scan_bank.log 2>&1 || true
	@grep -E "^(chain [0-9]+: length|scan check)" $(CHECKS)/scan_bank.log
	@grep -q "^scan check: PASS" $(CHECKS)/scan_bank.log

.PHONY: scan-check-top
scan-check-top: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	rm -rf $(CHECKS)/scan_top
	$(SCAN_CHECK) --top rdr --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_BANK_NETLIST) \
		--work $(CHECKS)/scan_top > $(CHECKS)/scan_top.log 2>&1 || true
	@grep -E "^(chain [0-9]+: length|scan check)" $(CHECKS)/scan_top.log
	@grep -q "^scan check: PASS" $(CHECKS)/scan_top.log

# the scan check must fail on a copy of the bank with one flop of chain 1
# bypassed, with its scan enable tied low, or with its scan input tied low
SCAN_BAD_INPUTS := bypass scan-enable cut
SCAN_BAD_bypass := is on 0 chains
SCAN_BAD_scan-enable := SHIFT FAIL
SCAN_BAD_cut := tied to 0

.PHONY: test-scan-check
test-scan-check: $(CHECK_CELLS) $(CHECK_BANK_NETLIST)
	rm -rf $(CHECKS)/scan_bad
	mkdir -p $(CHECKS)/scan_bad
	$(foreach kind,$(SCAN_BAD_INPUTS),$(call scan_bad,$(kind)))

# $(call scan_bad,KIND)
define scan_bad
	$(SCAN_CHECK) --top rdr_bank --netlist $(CHECK_BANK_NETLIST) --work $(CHECKS)/scan_bad/$(1) \
		--bad $(1) --bad-chain 1 --bad-output $(CHECKS)/scan_bad/$(1).v
	if $(SCAN_CHECK) --top rdr_bank --netlist $(CHECKS)/scan_bad/$(1).v --work $(CHECKS)/scan_bad/$(1) \
		> $(CHECKS)/scan_bad/$(1).log 2>&1; then echo "the scan check passed a bad netlist ($(1))"; exit 1; fi
	@grep -E "^(scan check|chain [0-9]+: shift|.*SHIFT FAIL)" $(CHECKS)/scan_bad/$(1).log
	@grep -q "$(SCAN_BAD_$(1))" $(CHECKS)/scan_bad/$(1).log

endef

# outputs known after reset, from an unknown start
RESET_X := $(CHECKS)/reset_x
RESET_X_FILES := $(abspath $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) tests/reset_x/reset_x_tb.sv)
# $(call reset_x_run,NAME,PLUSARGS)
reset_x_run = mkdir -p $(RESET_X) \
	&& printf -- '-v %s\n' $(abspath $(CHECK_CELLS) $(CHECK_MACRO_MODELS)) > $(RESET_X)/files.f \
	&& printf '%s\n' $(RESET_X_FILES) >> $(RESET_X)/files.f \
	&& { $(CHECK_SIMULATOR) $(RESET_X)/files.f reset_x_tb $(2) > $(RESET_X)/$(1).log 2>&1 || true; }

.PHONY: reset-x-check
reset-x-check: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	$(call reset_x_run,reset)
	@grep -E "is [01xz]+$$|^reset x|RESET X" $(RESET_X)/reset.log
	@grep -q "^RESET X PASS" $(RESET_X)/reset.log

# and it must fail when the resets go from unknown straight to inactive
.PHONY: test-reset-x-check
test-reset-x-check: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	$(call reset_x_run,skip_reset,+skip_reset)
	@grep -E "is [01xz]+$$|^reset x|RESET X" $(RESET_X)/skip_reset.log
	@if grep -q "^RESET X PASS" $(RESET_X)/skip_reset.log; then echo "the reset check passed without a reset"; exit 1; fi
	@grep -q "hdr_ready is x" $(RESET_X)/skip_reset.log

# flat timing of both levels, one session for each mode and corner
FLAT = $(CHECKS)/flat/$(FLAT_EXTRACTION)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
# FLAT_EXTRACTION=flow reads the parasitics that the flow extracts from each
# final database. FLAT_EXTRACTION=signoff reads those that each level's last
# sign-off run extracted from the same layouts, with via resistance, one file
# a corner; make signoff times the flat design on those.
FLAT_EXTRACTION ?= flow
FLAT_SPEF_CORNER_slow := SS
FLAT_SPEF_CORNER_fast := FF
signoff_top_spef = $(TOP_SIGNOFF)/parasitics/$(FLAT_SPEF_CORNER_$(1)).spef
signoff_bank_spef = $(BANK_PARASITICS)/$(FLAT_SPEF_CORNER_$(1)).spef
ifeq ($(FLAT_EXTRACTION),signoff)
flat_top_spef = $(call signoff_top_spef,$(1))
flat_bank_spef = $(call signoff_bank_spef,$(1))
else
flat_top_spef = $(TOP_RESULTS)/6_final.spef
flat_bank_spef = $(BANK_RESULTS)/6_final.spef
endif
FLAT_LIBS_slow := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(SRAM_LIBS)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
# $(call flat_run,MODE,CORNER,SDC,LOG)
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC=$(abspath $(3)) \
	FLAT_TOP=rdr FLAT_BANK=rdr_bank FLAT_TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) \
	FLAT_BANK_NETLIST=$(abspath $(CHECK_BANK_NETLIST)) FLAT_TOP_SPEF=$(abspath $(call flat_top_spef,$(2))) \
	FLAT_BANK_SPEF=$(abspath $(call flat_bank_spef,$(2))) FLAT_EXTRACTION=$(FLAT_EXTRACTION) \
	tools/flat_timing_run.sh flow/flat_timing.tcl > $(4) 2>&1 || true

$(FLAT)/%.log: FORCE
	mkdir -p $(FLAT)
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(SDC_DIR)/rdr_$(word 1,$(subst _, ,$*)).sdc,$@)

.PHONY: flat-timing
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).log)
	@grep -h -E "^flat (parasitics|timing|position|fail):" $^
	@! grep -q -h "^flat fail" $^
	@test $$(grep -h "^flat timing:" $^ | wc -l) -eq $(words $(FLAT_RUNS))

# worst setup and hold of the top's port groups, on the top's sign-off
# extraction, one session a corner
PORT_WINDOW := $(CHECKS)/port_window
PORT_WINDOW_BANK_LIB_slow := $(TOP_BANK_SLOW)
PORT_WINDOW_BANK_LIB_fast := $(TOP_BANK_FAST)

.PHONY: port-window
port-window:
	@$(foreach corner,$(FLAT_CORNERS),$(call handoff_newer,$(call signoff_top_spef,$(corner)),$(TOP_RESULTS)/6_final.odb) &&) true
	mkdir -p $(PORT_WINDOW)
	$(foreach corner,$(FLAT_CORNERS),WINDOW_CORNER=$(corner) \
		WINDOW_LIBS="$(FLAT_LIBS_$(corner)) $(abspath $(PORT_WINDOW_BANK_LIB_$(corner)))" \
		WINDOW_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) WINDOW_SDC=$(abspath $(TOP_SDC)) \
		WINDOW_SPEF=$(abspath $(call signoff_top_spef,$(corner))) \
		tools/flat_timing_run.sh flow/port_window.tcl > $(PORT_WINDOW)/$(corner).log 2>&1 || true;)
	@grep -h "^port window:" $(PORT_WINDOW)/*.log
	@test $$(grep -h "^port window:" $(PORT_WINDOW)/*.log | wc -l) -eq 10

# on the sign-off extraction of both levels
.PHONY: flat-timing-signoff
flat-timing-signoff:
	@$(foreach corner,$(FLAT_CORNERS),$(call handoff_newer,$(call signoff_top_spef,$(corner)),$(TOP_RESULTS)/6_final.odb) &&) true
	@$(foreach corner,$(FLAT_CORNERS),$(call handoff_newer,$(call signoff_bank_spef,$(corner)),$(BANK_RESULTS)/6_final.odb) &&) true
	$(MAKE) --no-print-directory flat-timing FLAT_EXTRACTION=signoff

# and it must fail on constraints with the core clock at 500 ps
.PHONY: test-flat-timing
test-flat-timing:
	mkdir -p $(FLAT)/bad
	sed -E 's/-name clk -period [0-9]+/-name clk -period 500/' $(SDC_DIR)/rdr_func.sdc > $(FLAT)/bad/rdr_func.sdc
	grep -q -- "-name clk -period 500" $(FLAT)/bad/rdr_func.sdc
	$(call flat_run,func,slow,$(FLAT)/bad/rdr_func.sdc,$(FLAT)/bad/func_slow.log)
	@grep -h -E "^flat (timing|fail):" $(FLAT)/bad/func_slow.log
	@grep -q "^flat fail: func slow setup" $(FLAT)/bad/func_slow.log
