# Release 1.5: reason code 13 as a metal-only ECO on release 1.4's routed
# bank. Release 1.2's copy under build/eco/src is also the source of
# releases 1.3 and 1.4, so the patches of this release stand apart in
# eco/metal and go into a second copy, build/metal/src, which only the
# release 1.5 configurations read.
METAL := $(BUILD)/metal
METAL_STAMPS := $(METAL)/stamps
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

$(METAL_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES),$(ECO_COPIED))

$(METAL_SRC)/patched: $(METAL_STAMPS)/src.md5 $(ECO_SRC)/patched
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	$(foreach patch,$(METAL_PATCHES),patch -s -p1 -d $(METAL_SRC) < $(patch) &&) true
	@! find $(METAL_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(METAL_PATCHES) > $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/patched

# synthesis of the patched bank, as the frozen flow runs it: the reference
# of sign-off's netlist checks and the equivalence proof's guide
METAL_BANK_SYNTH := $(METAL)/bank/synth
METAL_BANK_NETLIST := $(METAL_BANK_SYNTH)/rdr_bank.v
METAL_BANK_RTL := $(addprefix $(METAL_SRC)/,$(BANK_RTL))
METAL_BANK_SDC := $(METAL_SRC)/constraints/1125/rdr_bank.sdc

$(METAL_STAMPS)/synth.md5: $(METAL_SRC)/patched FORCE
	$(call stamp,$(METAL_SRC)/patched $(METAL_BANK_RTL) $(METAL_BANK_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BANK_KEEP) $(BANK_PARAMETERS))

$(METAL_BANK_NETLIST): $(METAL_STAMPS)/synth.md5
	rm -rf $(METAL_BANK_SYNTH)
	mkdir -p $(METAL_BANK_SYNTH)
	printf '%s\n' $(METAL_BANK_RTL) > $(METAL_BANK_SYNTH)/files.f
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP="$(BANK_KEEP)" \
	SYNTH_PARAMETERS="$(BANK_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_CMD) rdr_bank $(METAL_BANK_SYNTH)/files.f $(METAL_BANK_SDC) $(METAL_BANK_SYNTH) \
		> $(METAL_BANK_SYNTH)/synth.log 2>&1 || { tail -30 $(METAL_BANK_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(METAL_BANK_SYNTH)/synth.log

.PHONY: synth-bank-metal
synth-bank-metal: $(METAL_BANK_NETLIST)

# The stage runs in release 1.4's build (make spare-...), as a flow variant
# of its own beside the frozen layout, from its routed database.
METAL_VARIANT := metal
METAL_BANK := $(METAL)/bank
METAL_BANK_RESULTS = $(BANK_WORK)/results/asap7/rdr_bank/$(METAL_VARIANT)
METAL_BANK_LOGS = $(BANK_WORK)/logs/asap7/rdr_bank/$(METAL_VARIANT)
METAL_BANK_REPORTS := $(METAL_BANK)/reports
METAL_MAKE := $(SPARE_MAKE) METAL=$(METAL)
METAL_MAP := flow/metal/eco_map.tcl
METAL_USED := flow/metal/spares_used.txt
METAL_ORFS_SETTINGS = FLOW_VARIANT=$(METAL_VARIANT) METAL_MAP=$(abspath $(METAL_MAP)) METAL_USED=$(abspath $(METAL_USED)) \
	METAL_REPORTS=$(abspath $(METAL_BANK_REPORTS))

$(METAL_STAMPS)/bank_route.md5: $(BANK_FINAL)/rdr_bank.gds FORCE
	$(call stamp,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.sdc flow/metal/bank_metal.tcl $(METAL_MAP) $(METAL_USED),$(THREADS))

.PHONY: metal-bank-start
metal-bank-start: $(BANK_FINAL)/rdr_bank.gds
	rm -rf $(METAL_BANK_RESULTS) $(METAL_BANK_LOGS) $(METAL_BANK_REPORTS)
	mkdir -p $(METAL_BANK_RESULTS) $(METAL_BANK_REPORTS)
	cp $(BANK_RESULTS)/6_final.odb $(METAL_BANK_RESULTS)/start.odb
	cp $(BANK_RESULTS)/6_final.sdc $(METAL_BANK_RESULTS)/start.sdc

# the netlist change alone, written as Verilog for the equivalence proof
# ahead of any routing
.PHONY: metal-bank-trial
metal-bank-trial: metal-bank-start
	$(call orfs_run,flow/metal/bank_metal.tcl,metal_trial,$(METAL_ORFS_SETTINGS) \
		METAL_TRIAL_NETLIST=$(abspath $(METAL_BANK_REPORTS))/trial.v) || { tail -30 $(METAL_BANK_LOGS)/metal_trial.log; exit 1; }
	grep -E "^metal " $(METAL_BANK_LOGS)/metal_trial.log

.PHONY: trial-bank-metal
trial-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-trial

# the trial netlist proved equal to the patched RTL, scan off
.PHONY: equivalence-trial-metal
equivalence-trial-metal: $(METAL_BANK_NETLIST)
	rm -rf $(METAL_BANK)/trial_equivalence
	EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) \
		$(EQUIV_CMD) rdr_bank $(METAL_BANK_SYNTH)/files.f $(METAL_BANK_REPORTS)/trial.v $(METAL_BANK_SYNTH)/stages \
		$(METAL_BANK)/trial_equivalence

# the stage: the netlist change, the changed nets routed again, and the
# flow's final steps on the result
$(METAL_BANK_RESULTS)/6_1_fill.odb: $(METAL_STAMPS)/bank_route.md5
	$(MAKE) --no-print-directory metal-bank-start
	$(call orfs_run,flow/metal/bank_metal.tcl,metal_route,$(METAL_ORFS_SETTINGS)) \
		|| { grep -E "^metal " $(METAL_BANK_LOGS)/metal_route.log; tail -20 $(METAL_BANK_LOGS)/metal_route.log; exit 1; }
	cp $(METAL_BANK_LOGS)/metal_route.log $(METAL_BANK_REPORTS)/route.log
	cp $(METAL_BANK_RESULTS)/start.sdc $(METAL_BANK_RESULTS)/6_1_fill.sdc
	cp $(METAL_BANK_RESULTS)/start.sdc $(METAL_BANK_RESULTS)/6_final.sdc
	@grep -E "^metal (nets|route)" $(METAL_BANK_REPORTS)/route.log

.PHONY: metal-bank-route
metal-bank-route: $(METAL_BANK_RESULTS)/6_1_fill.odb

.PHONY: route-bank-metal
route-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-route

# final database, extraction, DEF, netlist and GDS by the flow's own final
# steps, which add nothing to the layout
METAL_BANK_FINAL := $(METAL_BANK)/final
METAL_ORFS = FLOW_VARIANT=$(METAL_VARIANT) $(ORFS)

$(METAL_BANK_FINAL)/rdr_bank.gds: $(METAL_BANK_RESULTS)/6_1_fill.odb
	rm -f $(METAL_BANK_RESULTS)/6_final.*
	cp $(METAL_BANK_RESULTS)/6_1_fill.sdc $(METAL_BANK_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report > $(METAL_BANK_REPORTS)/final.log 2>&1 || { tail -30 $(METAL_BANK_REPORTS)/final.log; exit 1; }
	$(METAL_ORFS) do-gds > $(METAL_BANK_REPORTS)/gds.log 2>&1 || { tail -30 $(METAL_BANK_REPORTS)/gds.log; exit 1; }
	mkdir -p $(METAL_BANK_FINAL)
	cp $(METAL_BANK_RESULTS)/6_final.def $(METAL_BANK_FINAL)/rdr_bank.def
	cp $(METAL_BANK_RESULTS)/6_final.v $(METAL_BANK_FINAL)/rdr_bank.v
	cp $(METAL_BANK_RESULTS)/6_final.gds $@

.PHONY: metal-bank-final
metal-bank-final: $(METAL_BANK_FINAL)/rdr_bank.gds

.PHONY: final-bank-metal
final-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-final

# the ECO's timing on the flow's own extraction, before sign-off: setup at
# the slow corner and hold at the fast one, each in a session of its own
.PHONY: metal-bank-timing
metal-bank-timing: $(METAL_BANK_FINAL)/rdr_bank.gds
	$(foreach corner,slow fast,$(call orfs_run,flow/metal/eco_timing.tcl,metal_timing_$(corner),$(METAL_ORFS_SETTINGS) \
		CORNERS=$(corner) TIMING_STAGE=6_final TIMING_SDC=$(abspath $(METAL_BANK_SDC)) METAL_CHANGED=$(abspath $(METAL_BANK_REPORTS))/changed_nets.txt) ; \
		cp $(METAL_BANK_LOGS)/metal_timing_$(corner).log $(METAL_BANK_REPORTS)/timing_$(corner).log ;)
	@grep -h -E "^metal timing" $(METAL_BANK_REPORTS)/timing_slow.log $(METAL_BANK_REPORTS)/timing_fast.log
	@grep -q "^metal timing slow: 0 failures" $(METAL_BANK_REPORTS)/timing_slow.log
	@grep -q "^metal timing fast: 0 failures" $(METAL_BANK_REPORTS)/timing_fast.log

.PHONY: timing-bank-metal
timing-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-timing
