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

# release 1.5 bench on release 1.4's RTL
# Release 1.4 accepts a market order of any size, so the bench must fail on
# its RTL. The target passes only when it does, and every error of every run
# is a verdict that expected code 13 where the RTL gave an accept, or a
# count of code-13 verdicts that this leaves short.
METAL_FROZEN_BENCH := $(METAL)/frozen_bench
METAL_BENCH_PERIOD := 0.889
# METAL_BENCH_RTL=build/metal/src/rtl runs it on the patched RTL, where it must fail
METAL_BENCH_RTL ?= $(ECO_SRC)/rtl

.PHONY: test-metal-bench
test-metal-bench: $(METAL_SRC)/patched
	rm -rf $(METAL_FROZEN_BENCH)
	mkdir -p $(METAL_FROZEN_BENCH)/src
	cp -r $(METAL_BENCH_RTL) $(METAL_FROZEN_BENCH)/src/rtl
	cp -r $(METAL_SRC)/tb $(METAL_FROZEN_BENCH)/src/tb
	if RDR_BENCH_BUILD=$(abspath $(METAL_FROZEN_BENCH))/logs $(METAL_FROZEN_BENCH)/src/tb/run.sh \
		--period $(METAL_BENCH_PERIOD) all > $(METAL_FROZEN_BENCH)/runs.txt 2>&1; then \
		cat $(METAL_FROZEN_BENCH)/runs.txt; echo "the release 1.5 bench passed $(METAL_BENCH_RTL)"; exit 1; fi
	cat $(METAL_FROZEN_BENCH)/runs.txt
	grep -q "^market_order_size .* BENCH FAIL" $(METAL_FROZEN_BENCH)/runs.txt \
		|| { echo "market_order_size did not fail on $(METAL_BENCH_RTL)"; exit 1; }
	awk 'FNR == 1 { if (open) bad++; open = 0 } \
		/^error: / { if (open) bad++; open = 0; \
			if ($$0 ~ /^error: verdict (mismatch|matches neither side)/) { open = 1; market = 0 } \
			else if ($$0 !~ /MARKET_ORDER_SIZE|^error: reason 13 never given/) { bad++; print } next } \
		open && /^  got / { if ($$0 !~ / accept 1 reason 0 /) bad++; next } \
		open && /^  (expected|before|after) / { if ($$0 ~ / accept 0 reason 13 /) market = 1; \
			if ($$0 ~ /^  (expected|after) /) { if (market) verdicts++; else bad++; open = 0 } next } \
		END { if (open) bad++; \
			printf "$(METAL_BENCH_RTL): %d verdicts expected code 13 and were accepted, %d other errors\n", verdicts, bad; \
			exit !(verdicts > 0 && bad == 0) }' $(METAL_FROZEN_BENCH)/logs/*.log

# synthesis of the patched bank, as the frozen flow runs it: the reference
# of sign-off's netlist checks and the equivalence proof's guide
METAL_BANK_SYNTH := $(METAL)/bank/synth
METAL_BANK_NETLIST := $(METAL_BANK_SYNTH)/rdr_bank.v
METAL_BANK_RTL := $(addprefix $(METAL_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv)))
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
# ahead of any routing, in a flow variant of its own
METAL_TRIAL_RESULTS = $(BANK_WORK)/results/asap7/rdr_bank/$(METAL_VARIANT)_trial
METAL_TRIAL_LOGS = $(BANK_WORK)/logs/asap7/rdr_bank/$(METAL_VARIANT)_trial
METAL_TRIAL := $(METAL_BANK)/trial
.PHONY: metal-bank-trial
metal-bank-trial: $(BANK_FINAL)/rdr_bank.gds
	rm -rf $(METAL_TRIAL_RESULTS) $(METAL_TRIAL_LOGS) $(METAL_TRIAL)
	mkdir -p $(METAL_TRIAL_RESULTS) $(METAL_TRIAL)
	cp $(BANK_RESULTS)/6_final.odb $(METAL_TRIAL_RESULTS)/start.odb
	cp $(BANK_RESULTS)/6_final.sdc $(METAL_TRIAL_RESULTS)/start.sdc
	$(call orfs_run,flow/metal/bank_metal.tcl,metal_trial,$(METAL_ORFS_SETTINGS) FLOW_VARIANT=$(METAL_VARIANT)_trial \
		METAL_REPORTS=$(abspath $(METAL_TRIAL)) METAL_TRIAL_NETLIST=$(abspath $(METAL_TRIAL))/trial.v) \
		|| { tail -30 $(METAL_TRIAL_LOGS)/metal_trial.log; exit 1; }
	grep -E "^metal " $(METAL_TRIAL_LOGS)/metal_trial.log

.PHONY: trial-bank-metal
trial-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-trial

# the trial netlist proved equal to the patched RTL, scan off
.PHONY: equivalence-trial-metal
equivalence-trial-metal: $(METAL_BANK_NETLIST)
	rm -rf $(METAL_BANK)/trial_equivalence
	EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) \
		$(EQUIV_CMD) rdr_bank $(METAL_BANK_SYNTH)/files.f $(METAL_TRIAL)/trial.v $(METAL_BANK_SYNTH)/stages \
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

# every instance against release 1.4's final DEF by name, master, place and
# orientation, and the mask layers that changed, by a comparison of the two
# GDS files layer by layer
.PHONY: metal-bank-compare
metal-bank-compare: $(METAL_BANK_FINAL)/rdr_bank.gds
	python3 flow/metal/compare_cells.py $(BANK_FINAL)/rdr_bank.def $(METAL_BANK_FINAL)/rdr_bank.def \
		> $(METAL_BANK_REPORTS)/cells.log; status=$$?; cat $(METAL_BANK_REPORTS)/cells.log | tail -20; exit $$status
	$(PYTHON_EXE) flow/metal/mask_layers.py $(BANK_FINAL)/rdr_bank.gds $(METAL_BANK_FINAL)/rdr_bank.gds \
		$(PLATFORM_DIR)/KLayout/asap7.lyp rdr_bank $(METAL_BANK_REPORTS)/masks.log; status=$$?; \
		grep -E "^mask (fail|layers|M1|:)" $(METAL_BANK_REPORTS)/masks.log; exit $$status

.PHONY: compare-bank-metal
compare-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-compare

# The comparison must fail on a copy of a DEF with one cell moved by a
# site: the ECO bank's final DEF, or the placed DEF of the CI flow with
# CELLS_TEST_DEF=.
CELLS_TEST := $(METAL_BANK)/cells_test
CELLS_TEST_DEF ?= $(METAL_BANK_FINAL)/rdr_bank.def
.PHONY: test-compare-cells
test-compare-cells:
	rm -rf $(CELLS_TEST)
	mkdir -p $(CELLS_TEST)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r"(\n *- (?!spare)\S+ \S+ \+ (?:PLACED|FIXED) \( )(\d+) ", lambda m: m.group(1) + "%d " % (int(m.group(2)) + 54), text, count=1); \
		open(sys.argv[2], "w").write(moved)' $(CELLS_TEST_DEF) $(CELLS_TEST)/moved.def
	! cmp -s $(CELLS_TEST_DEF) $(CELLS_TEST)/moved.def
	python3 flow/metal/compare_cells.py $(CELLS_TEST_DEF) $(CELLS_TEST_DEF) > $(CELLS_TEST)/same.log
	if python3 flow/metal/compare_cells.py $(CELLS_TEST_DEF) $(CELLS_TEST)/moved.def > $(CELLS_TEST)/moved.log; then \
		cat $(CELLS_TEST)/moved.log; echo "the comparison passed a moved cell"; exit 1; fi
	cat $(CELLS_TEST)/moved.log
	grep -q " 0 added, 0 removed, 0 of another master, 1 moved or turned" $(CELLS_TEST)/moved.log

# the spare-cell check of release 1.4's plan, with the spares that release
# 1.5 took into use held apart
.PHONY: metal-bank-spares
metal-bank-spares: $(METAL_BANK_FINAL)/rdr_bank.gds
	SPARE_USED=$(abspath $(METAL_USED)) $(call spare_check,$(SPARE_BANK_PLAN),$(METAL_BANK_FINAL)/rdr_bank.def,$(BANK_LEFS),$(FLOW_DONT_USE),$(METAL_BANK_REPORTS)/spare.log) || true
	grep -E "^spare " $(METAL_BANK_REPORTS)/spare.log
	grep -q "^spare: 0 failures" $(METAL_BANK_REPORTS)/spare.log

# views of the ECO bank, one corner a session, which must keep the pins of
# release 1.4's abstract
METAL_BANK_VIEWS := $(METAL_BANK)/views
$(METAL_STAMPS)/bank_views.md5: $(METAL_BANK_FINAL)/rdr_bank.gds FORCE
	$(call stamp,$(METAL_BANK_FINAL)/rdr_bank.def $(METAL_BANK_SDC) $(BANK_FLOW)/write_views.tcl,$(VIEW_CORNERS))

$(METAL_BANK_VIEWS)/rdr_bank.lef: $(METAL_STAMPS)/bank_views.md5
	rm -rf $(METAL_BANK_VIEWS).new
	mkdir -p $(METAL_BANK_VIEWS).new
	grep -v set_driving_cell $(METAL_BANK_SDC) > $(METAL_BANK_RESULTS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call orfs_run,$(BANK_FLOW)/write_views.tcl,views_$(corner),\
		FLOW_VARIANT=$(METAL_VARIANT) CORNERS=$(corner) VIEWS_DIR=$(abspath $(METAL_BANK_VIEWS).new)) &&) true
	$(foreach corner,$(VIEW_CORNERS),test -s $(METAL_BANK_VIEWS).new/rdr_bank_$(corner).lib &&) test -s $(METAL_BANK_VIEWS).new/rdr_bank.lef
	cmp $(BANK_VIEWS)/rdr_bank.lef $(METAL_BANK_VIEWS).new/rdr_bank.lef \
		|| { echo "metal: the bank's abstract changed, so the top can not keep its layout"; exit 1; }
	rm -rf $(METAL_BANK_VIEWS)
	mv $(METAL_BANK_VIEWS).new $(METAL_BANK_VIEWS)
	ls -l $(METAL_BANK_VIEWS)

.PHONY: metal-bank-views
metal-bank-views: $(METAL_BANK_VIEWS)/rdr_bank.lef

.PHONY: views-bank-metal
views-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-views

# the ECO bank's routed netlist proved equal to the patched RTL, scan off;
# the spare flop that holds a new register takes that register's name in
# the proof's copy of the netlist, which pairs it with the RTL's register
METAL_BANK_EQ := $(METAL_BANK)/equivalence
.PHONY: metal-bank-equivalence
metal-bank-equivalence: $(METAL_BANK_FINAL)/rdr_bank.gds
	rm -rf $(METAL_BANK_EQ)
	mkdir -p $(METAL_BANK_EQ)/netlist
	RESULTS_DIR=$(METAL_BANK_RESULTS) STAGE=6_final NETLIST_FILE=$(METAL_BANK_EQ)/netlist/rdr_bank.v METAL_MAP=$(abspath $(METAL_MAP)) \
		$(OPENROAD_EXE) -exit -no_init flow/metal/write_netlist.tcl > $(METAL_BANK_EQ)/netlist.log 2>&1 \
		|| { tail -20 $(METAL_BANK_EQ)/netlist.log; exit 1; }
	grep "^metal pair" $(METAL_BANK_EQ)/netlist.log
	EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) \
		$(EQUIV_CMD) rdr_bank $(METAL_BANK_SYNTH)/files.f $(METAL_BANK_EQ)/netlist/rdr_bank.v $(METAL_BANK_SYNTH)/stages $(METAL_BANK_EQ)/proof

.PHONY: equivalence-bank-metal
equivalence-bank-metal: $(METAL_BANK_NETLIST)
	$(METAL_MAKE) metal-bank-equivalence

# The top's routed database of release 1.4 stays as it is. The ECO bank
# keeps its abstract exactly, so the flow's final step reads the top again
# with the ECO bank's timing views, extracts it, and merges its GDS with the
# ECO bank's.
METAL_TOP := $(METAL)/top
METAL_TOP_RESULTS = $(TOP_WORK)/results/asap7/rdr/$(METAL_VARIANT)
METAL_TOP_LOGS = $(TOP_WORK)/logs/asap7/rdr/$(METAL_VARIANT)
METAL_TOP_ORFS = FLOW_VARIANT=$(METAL_VARIANT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(TOP_WORK) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) BANK_LEF=$(abspath $(METAL_BANK_VIEWS)/rdr_bank.lef) \
	BANK_SLOW_LIB=$(abspath $(METAL_BANK_VIEWS)/rdr_bank_slow.lib) BANK_FAST_LIB=$(abspath $(METAL_BANK_VIEWS)/rdr_bank_fast.lib) \
	BANK_TYPICAL_LIB=$(abspath $(METAL_BANK_VIEWS)/rdr_bank_typical.lib) BANK_GDS=$(abspath $(METAL_BANK_FINAL)/rdr_bank.gds) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SDC_FILE=$(abspath $(TOP_SDC)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) $(FLOW_GRADE_SETTINGS) $(FLOW_GRADE_TOP_SETTINGS)

$(METAL_TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(METAL_BANK_VIEWS)/rdr_bank.lef
	rm -rf $(METAL_TOP_RESULTS) $(METAL_TOP_LOGS) $(METAL_TOP)/reports
	mkdir -p $(METAL_TOP_RESULTS) $(METAL_TOP_LOGS) $(METAL_TOP)/reports
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(METAL_TOP_RESULTS)/
	$(METAL_TOP_ORFS) do-6_report > $(METAL_TOP)/reports/final.log 2>&1 || { tail -30 $(METAL_TOP)/reports/final.log; exit 1; }
	$(METAL_TOP_ORFS) do-gds > $(METAL_TOP)/reports/gds.log 2>&1 || { tail -30 $(METAL_TOP)/reports/gds.log; exit 1; }
	ls -l $(METAL_TOP_RESULTS)/6_final.def $@

# the top must come out exactly as in release 1.4 but for the bank's GDS
.PHONY: metal-top-final metal-top-check
metal-top-final: $(METAL_TOP_RESULTS)/6_final.gds

metal-top-check: $(METAL_TOP_RESULTS)/6_final.gds
	cmp $(TOP_RESULTS)/6_final.def $(METAL_TOP_RESULTS)/6_final.def
	cmp $(TOP_RESULTS)/6_final.v $(METAL_TOP_RESULTS)/6_final.v
	@echo "metal top: DEF and netlist equal to release 1.4"

.PHONY: top-metal check-top-metal
top-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-top-final

check-top-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-top-check

# The ECO stage as a whole: the layout change and its own checks, ahead of
# the sign-off runs.
.PHONY: metal-bank-stage
metal-bank-stage: metal-bank-final
	$(MAKE) --no-print-directory metal-bank-timing
	$(MAKE) --no-print-directory metal-bank-compare
	$(MAKE) --no-print-directory metal-bank-spares

.PHONY: stage-bank-metal
stage-bank-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) metal-bank-stage

# whole sign-off runs of both configurations (METAL_SIGNOFF_ARGS=--record
# writes their figures to runs/signoff.csv); the top's reads the bank's run
METAL_SIGNOFF_ARGS ?=
METAL_BANK_SIGNOFF := $(BUILD)/signoff/rdr_bank_metal
METAL_TOP_SIGNOFF := $(BUILD)/signoff/rdr_metal

.PHONY: signoff-bank-metal
signoff-bank-metal: $(METAL_BANK_NETLIST) stage-bank-metal
	signoff run signoff/rdr_bank_metal.toml -j $(THREADS) $(METAL_SIGNOFF_ARGS) > $(METAL_BANK)/signoff.log 2>&1; \
	status=$$?; cat $(METAL_BANK)/signoff.log; exit $$status

# The top's [frozen] start is release 1.4's top floorplan, written as DEF,
# and the byte comparison with release 1.4's routed top runs first.
.PHONY: signoff-top-metal
signoff-top-metal: check-top-metal | signoff-bank-metal
	$(SPARE_MAKE) frozen-starts
	signoff run signoff/rdr_metal.toml -j $(TOP_SIGNOFF_THREADS) $(METAL_SIGNOFF_ARGS) > $(METAL_TOP)/signoff.log 2>&1; \
	echo $$? > $(METAL_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(METAL_TOP)/signoff.log | tail -40
	@test "$$(cat $(METAL_TOP)/signoff.status)" = 0

# The project's own checks on the ECO layouts, by release 1.4's targets
# pointed at the ECO bank, the top's ECO variant and the ECO sign-off runs.
# The layouts' own rules must not run here, so their targets are taken as
# made (-o).
METAL_BANK_RESULTS_DIR := $(SPARE_BANK)/orfs/results/asap7/rdr_bank/$(METAL_VARIANT)
METAL_TOP_RESULTS_DIR := $(SPARE_TOP)/orfs/results/asap7/rdr/$(METAL_VARIANT)
METAL_CHECK_SETTINGS := FLOW_VARIANT=$(METAL_VARIANT) SPARE_BANK_USED=$(abspath $(METAL_USED)) \
	CHECKS=$(METAL)/checks CHECK_BANK_NETLIST=$(METAL_BANK_FINAL)/rdr_bank.v CHECK_TOP_NETLIST=$(METAL_TOP_RESULTS_DIR)/6_final.v \
	BANK_RESULTS=$(METAL_BANK_RESULTS_DIR) BANK_LOGS=$(SPARE_BANK)/orfs/logs/asap7/rdr_bank/$(METAL_VARIANT) \
	BANK_CHECKS=$(METAL_BANK)/checks BANK_FINAL=$(METAL_BANK_FINAL) \
	TOP_RESULTS=$(METAL_TOP_RESULTS_DIR) TOP_LOGS=$(SPARE_TOP)/orfs/logs/asap7/rdr/$(METAL_VARIANT) \
	TOP_STAMPS=$(METAL_TOP)/stamps TOP_CHECKS=$(METAL_TOP)/checks \
	TOP_BANK_VIEWS=$(METAL_BANK_VIEWS) TOP_BANK_GDS=$(METAL_BANK_FINAL)/rdr_bank.gds TOP_BANK_DEF=$(METAL_BANK_FINAL)/rdr_bank.def \
	TOP_SIGNOFF=$(METAL_TOP_SIGNOFF) BANK_PARASITICS=$(METAL_BANK_SIGNOFF)/parasitics TOP_PARASITICS=$(METAL_TOP_SIGNOFF)/parasitics \
	TOP_VIEWS=$(METAL_TOP)/views TOP_VIEW_CHECK=$(METAL_TOP)/views_check \
	-o $(METAL_TOP_RESULTS_DIR)/6_final.gds -o $(METAL_TOP)/stamps/views.md5 -o $(METAL_BANK_FINAL)/rdr_bank.gds

.PHONY: checks-metal checks-metal-own checks-metal-top-equivalence
checks-metal: checks-metal-own equivalence-bank-metal checks-metal-top-equivalence

checks-metal-own: $(METAL_SRC)/patched
	$(METAL_MAKE) -k $(METAL_CHECK_SETTINGS) $(GRADE_CHECKS) CHECK_STAGE=6_final

checks-metal-top-equivalence: $(METAL_SRC)/patched
	$(METAL_MAKE) $(METAL_CHECK_SETTINGS) equivalence-top

.PHONY: views-top-metal
views-top-metal: $(METAL_SRC)/patched
	rm -rf $(METAL_TOP)/views
	$(METAL_MAKE) $(METAL_CHECK_SETTINGS) views-top check-views-top

# release 1.5: release 1.4's layouts from the sources, the ECO stage on its
# bank, the top over the ECO bank, both sign-off runs, the own checks and
# the top's views
.PHONY: signoff-metal
signoff-metal: signoff-bank-metal signoff-top-metal
	$(MAKE) --no-print-directory -k checks-metal views-top-metal

# hand-off views of release 1.5 by release 1.1's rule, from the ECO
# layouts, their sign-off runs and the patched constraints, with the list of
# the bank's mask layers that changed, which are the masks to make again
METAL_HANDOFF_SETTINGS := BANK_FINAL=$(METAL_BANK_FINAL) BANK_VIEWS=$(METAL_BANK_VIEWS) BANK_SDC=$(METAL_BANK_SDC) \
	BANK_PARASITICS=$(METAL_BANK_SIGNOFF)/parasitics TOP_PARASITICS=$(METAL_TOP_SIGNOFF)/parasitics \
	TOP_RESULTS=$(METAL_TOP_RESULTS_DIR) TOP_VIEWS=$(METAL_TOP)/views HANDOFF_SDC_DIR=$(METAL_SRC)/constraints/1125 \
	HANDOFF=$(METAL)/handoff \
	-o $(METAL_BANK_VIEWS)/rdr_bank.lef -o $(METAL_TOP)/views/rdr.lef -o $(METAL_TOP_RESULTS_DIR)/6_final.gds \
	-o $(SPARE_BANK)/views/rdr_bank.lef -o $(SPARE_TOP)/views/rdr.lef

.PHONY: handoff-metal
handoff-metal: $(METAL_SRC)/patched
	@test -s $(METAL_TOP)/views/rdr.lef || { echo "handoff: no release 1.5 top views; run make signoff first"; exit 1; }
	$(METAL_MAKE) $(METAL_HANDOFF_SETTINGS) handoff-1.1
	@grep -q "^mask: 0 failures" $(METAL_BANK_REPORTS)/masks.log || { echo "handoff: no passing mask-layer list"; exit 1; }
	grep "^mask" $(METAL_BANK_REPORTS)/masks.log > $(METAL)/handoff/rdr_bank/mask_layers.txt
	echo "$$(md5sum < $(METAL)/handoff/rdr_bank/mask_layers.txt | cut -c1-32)  rdr_bank/mask_layers.txt  $(METAL_BANK_REPORTS)/masks.log" \
		>> $(METAL)/handoff/manifest.txt
	tail -4 $(METAL)/handoff/rdr_bank/mask_layers.txt

# excerpts of the release 1.5 sign-off runs and own checks for the
# repository, as make excerpts writes those of release 1.1
.PHONY: excerpts-metal
excerpts-metal:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_bank_metal signoff/reports/rdr_metal
	$(EXCERPTS) summary --log $(METAL_BANK)/signoff.log --level rdr_bank_metal --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_metal/summary.txt
	$(EXCERPTS) summary --log $(METAL_TOP)/signoff.log --level rdr_metal --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_metal/summary.txt
	$(EXCERPTS) items --report $(METAL_BANK_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_metal/timing_layout.txt
	$(EXCERPTS) items --report $(METAL_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_metal/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.5.txt

# picture of the ECO bank around the entitlement check, with the used
# spares and the changed nets highlighted
METAL_PICTURE_CELLS := $(shell grep -v '^\#' $(METAL_USED))
.PHONY: image-bank-metal
image-bank-metal:
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(METAL_BANK_FINAL)/rdr_bank.def IMAGE_FILE=$(abspath $(METAL_BANK))/rdr_bank_metal.png \
		PICTURE_CELLS="$(METAL_PICTURE_CELLS)" PICTURE_NETS="$$(cat $(METAL_BANK_REPORTS)/changed_nets.txt | tr '\n' ' ')" \
		PICTURE_AREA="44 2 92 32" QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/eco/picture.tcl > $(METAL_BANK)/picture.log 2>&1
	ls -l $(METAL_BANK)/rdr_bank_metal.png

# The mask-layer comparison must fail on a copy of the ECO bank's GDS with
# one shape added on V0, and the spare-cell check on a list of used spares
# that names a spare still on its tie.
METAL_CHECK_TEST := $(METAL_BANK)/check_test
.PHONY: test-metal-checks
test-metal-checks:
	rm -rf $(METAL_CHECK_TEST)
	mkdir -p $(METAL_CHECK_TEST)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.cell("rdr_bank"); top.shapes(layout.layer(18, 0)).insert(db.Box(20000, 20000, 20018, 20018)); \
		layout.write(sys.argv[2])' $(METAL_BANK_FINAL)/rdr_bank.gds $(METAL_CHECK_TEST)/v0.gds
	if $(PYTHON_EXE) flow/metal/mask_layers.py $(BANK_FINAL)/rdr_bank.gds $(METAL_CHECK_TEST)/v0.gds \
		$(PLATFORM_DIR)/KLayout/asap7.lyp rdr_bank $(METAL_CHECK_TEST)/masks.log; then \
		echo "the mask comparison passed a changed V0"; exit 1; fi
	grep "^mask fail" $(METAL_CHECK_TEST)/masks.log
	grep -q "^mask fail: V0 drawing changed below M1" $(METAL_CHECK_TEST)/masks.log
	{ cat $(METAL_USED); echo spare_e1_and4x1_0; } > $(METAL_CHECK_TEST)/spares_used.txt
	SPARE_USED=$(abspath $(METAL_CHECK_TEST))/spares_used.txt $(call spare_check,$(SPARE_BANK_PLAN),$(METAL_BANK_FINAL)/rdr_bank.def,$(BANK_LEFS),$(FLOW_DONT_USE),$(METAL_CHECK_TEST)/spare.log) || true
	grep "^spare fail" $(METAL_CHECK_TEST)/spare.log
	grep -q "^spare fail: spare_e1_and4x1_0/A is on its tie cell, but the spare is listed as used" $(METAL_CHECK_TEST)/spare.log

.PHONY: test-checks-metal
test-checks-metal: $(METAL_SRC)/patched
	$(METAL_MAKE) test-metal-checks
