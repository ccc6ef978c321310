# Release 1.6: release 1.5's design with gated SRAM clocks and stage
# registers gated on their valid, laid out again at both levels from
# synthesis with release 1.4's spare plans, outline and pins. Its patches
# stand in eco/gated and go into a third copy, build/gated/src, which is
# release 1.5's copy with them applied. The layouts are built under
# build/gated and signed off on signoff/rdr_bank_power.toml and
# signoff/rdr_power.toml.
GATED := $(BUILD)/gated
GATED_STAMPS := $(GATED)/stamps
GATED_SRC := $(GATED)/src
GATED_PATCHES := $(sort $(wildcard eco/gated/*.patch))

$(GATED_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES),$(ECO_COPIED))

$(GATED_SRC)/patched: $(GATED_STAMPS)/src.md5 $(METAL_SRC)/patched
	rm -rf $(GATED_SRC)
	mkdir -p $(GATED_SRC)
	cp -r $(addprefix $(METAL_SRC)/,$(ECO_COPIED)) $(GATED_SRC)/
	$(foreach patch,$(GATED_PATCHES),patch -s -p1 -d $(GATED_SRC) < $(patch) &&) true
	@! find $(GATED_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(GATED_PATCHES) > $@

.PHONY: gated-src
gated-src: $(GATED_SRC)/patched

GATED_BANK := $(GATED)/bank
GATED_TOP := $(GATED)/top
GATED_BANK_SIGNOFF := $(BUILD)/signoff/rdr_bank_power
GATED_TOP_SIGNOFF := $(BUILD)/signoff/rdr_power
GATED_SDC_DIR := $(GATED_SRC)/constraints/$(GRADE)
GATED_BANK_RTL := $(addprefix $(GATED_SRC)/,$(BANK_RTL))
GATED_TOP_RTL := $(addprefix $(GATED_SRC)/,$(TOP_RTL))

# Settings that release 1.6 adds to release 1.4's, each with its cause in
# the run record of release 1.6's layouts.
# - Each SRAM's clock gate stands between the tree's branch to it and the
#   driver that the tree's hook tunes, and is placed beside that driver.
#   The branches, built early through four placeholders, are sized up to
#   keep their slew at 48 ps on the placement's wires.
GATED_BANK_SETTINGS := PRE_CTS_TCL=$(abspath flow/gated/cts_pre.tcl) POST_CTS_TCL=$(abspath flow/gated/cts_post.tcl) \
	SRAM_CLOCK_PLACEHOLDER_COUNT=4 CLOCK_SLEW_AIM=48
# - Below a spine station's gate the top's tree put the gated registers 100
#   to 150 ps behind the station's others, and a gate fed higher up the
#   tree reached them only within 20 to 100 ps. The tree is built with those
#   registers on the station's tap, and each leaf's share is then gated by a
#   copy of the gate, fed one level above the leaf and sized to its loads.
# - The gated bank's registers lie 19 ps later in its tree than release
#   1.4's, so the top's tree brings each bank's clk pin that much earlier
#   and the stations and the top's mean arrival later: the hub's ingress
#   registers lay 53.4 ps from the mean at the slow corner, over the
#   44.45 ps that sign-off allows port registers, and a lead of 16 ps in
#   place of 30 moved them by 3 ps only. The hub's delay line gets two more
#   cells (CLOCK_HUB_DELAY 6), which takes the hub towards the mean.
GATED_TOP_SETTINGS := PRE_CTS_TCL=$(abspath flow/gated/top_cts_pre.tcl) POST_CTS_TCL=$(abspath flow/gated/top_cts_post.tcl) \
	GATE_FEED_SLEW=54 STATION_GATE_CELLS=ICGx1_ASAP7_75t_L,ICGx2_ASAP7_75t_L,ICGx3_ASAP7_75t_L STATION_GATE_LOADS=16 \
	CLOCK_HUB_DELAY=6
# - The hold repairs after the tree and the global route left 2,301 of the
#   top's 3,590 hold buffers with over 60 ps of hold beyond their own delay
#   on every path through them, on the spine's buses too, where they took
#   the hops to position 3 over the bus plan's 65%. After the flow's hook
#   on the global routes, the hold buffers are taken out in rounds, each
#   leaving HOLD_TRIM_FLOOR of hold on the worst path through it with the
#   round's other choices gone, least setup slack first, and hold mended
#   again where it misses (flow/gated/hold_trim.tcl).
GATED_TOP_SETTINGS += POST_GLOBAL_ROUTE_TCL=$(abspath flow/gated/top_grt_post.tcl) HOLD_TRIM_FLOOR=30 HOLD_TRIM_ROUNDS=4 \
	TOP_HOLD_MEND=$(abspath tools/top_hold_mend.tcl)
# - On the global routes the spine hops' repair put 19 INVx8 28.5 um apart
#   on the update bus's worst path to position 3, where the tree's step had
#   left six buffers (BUFx12f, BUFx6f) about 90 um apart. The global
#   route's estimate gave that chain 447 ps; routed, its nets took 1,013 um
#   of wire for 604 um between their pins, the hop 654 ps, and the routed
#   repair brought it to 606 ps only (68%). The spine repair on the global
#   routes sizes cells and adds or takes out no buffers
#   (SPINE_GRT_REPAIR_ARGS, comma-separated options).
GATED_TOP_SETTINGS += SPINE_GRT_REPAIR_ARGS=-skip_buffering,-skip_buffer_removal
# - With that, the ingress window came out of the routed repair 30.2 ps wide
#   on sign-off's extraction, setup +17.2 ps and hold +13.0 ps: the repair
#   kept setup at its aim of 18 ps and held hold 2.8 ps under its aim of
#   17. Both aims are 16 ps, a picosecond over the window's aim of 15 on
#   each side, which the flow's extraction reads within a picosecond of
#   sign-off's.
GATED_TOP_SETTINGS += WINDOW_SETUP_AIM=16 WINDOW_HOLD_AIM=16
# The station gates' copies at the leaves are clock gates of the RTL, which
# the equivalence proof's netlist joins into their originals, so the top's
# size check leaves the ICG masters out of the dont-use masters that it
# counts; the copies are counted in the release record instead.
GATED_TOP_SIZE_DONT_USE := $(filter-out ICG*,$(TOP_DONT_USE))
GATED_BANK_SCRIPTS := flow/gated/cts_pre.tcl flow/gated/cts_post.tcl flow/gated/sram_clock.tcl
GATED_TOP_SCRIPTS := flow/gated/top_cts_pre.tcl flow/gated/top_cts_post.tcl flow/gated/top_grt_post.tcl flow/gated/hold_trim.tcl \
	tools/top_hold_mend.tcl

GATED_SETTINGS := BUILD=$(GATED) SDC_DIR=$(GATED_SDC_DIR) \
	BANK_RTL="$(GATED_BANK_RTL)" TOP_RTL="$(GATED_TOP_RTL)" \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOW_GRADE_BANK_SETTINGS="$(SPARE_BANK_SETTINGS) $(GATED_BANK_SETTINGS)" \
	FLOW_GRADE_TOP_SETTINGS="$(GRADE_TOP_SETTINGS) $(SPARE_TOP_SETTINGS) $(GATED_TOP_SETTINGS)" FLOW_GRADE_SCRIPTS="$(SPARE_SCRIPTS)" \
	FLOW_GRADE_BANK_SCRIPTS="$(SPARE_BANK_SCRIPTS) $(GATED_BANK_SCRIPTS)" FLOW_GRADE_TOP_SCRIPTS="$(SPARE_TOP_SCRIPTS) $(GATED_TOP_SCRIPTS)" \
	SPARE_BANK_PLAN=flow/bank/spare_plan.tcl SPARE_TOP_PLAN=flow/top/spare_plan.tcl \
	THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
	TOP_SIGNOFF=$(GATED_TOP_SIGNOFF) BANK_PARASITICS=$(GATED_BANK_SIGNOFF)/parasitics \
	TOP_PARASITICS=$(GATED_TOP_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(GATED_SDC_DIR) \
	TOP_SIZE_DONT_USE="$(GATED_TOP_SIZE_DONT_USE)"
GATED_MAKE := $(MAKE) --no-print-directory $(GATED_SETTINGS)

# any target of the flow in release 1.6's build: make gated-TARGET
gated-%: $(GATED_SRC)/patched
	$(GATED_MAKE) $*

# Release 1.5's planted faults, written again against the third copy
# (make gated-faults writes tests/cases/faults/gated)
GATED_FAULTS := market_detect_without_bit18 market_detect_without_type_bit3 market_code_before_checks

.PHONY: gated-faults
gated-faults: $(GATED_SRC)/patched
	mkdir -p tests/cases/faults/gated
	$(foreach fault,$(GATED_FAULTS),python3 flow/gated/move_fault.py tests/cases/faults/$(fault).patch \
		--old $(METAL_SRC) --new $(GATED_SRC) -o tests/cases/faults/gated/$(fault).patch &&) true

# setup of every new gate's enable at the slow corner in func, flat on the
# sign-off extraction of both levels
GATE_ENABLE := $(CHECKS)/gate_enable.log
.PHONY: gate-enable
gate-enable:
	mkdir -p $(CHECKS)
	$(subst flow/flat_timing.tcl,flow/gated/gate_enable.tcl,$(call flat_run,func,slow,$(SDC_DIR)/rdr_func.sdc,$(GATE_ENABLE)))
	@grep -h "^gate " $(GATE_ENABLE)
	@! grep -q "^gate fail" $(GATE_ENABLE)
	@grep -q "^gate enable: [1-9][0-9]* gates, 0 failures" $(GATE_ENABLE)

# layouts of release 1.6, bank first, whose views the top reads
.PHONY: bank-gated top-gated
bank-gated: $(GATED_SRC)/patched
	$(GATED_MAKE) final-bank views-bank

top-gated: bank-gated
	$(GATED_MAKE) final-top

# The [frozen] starts are release 1.4's final bank and top floorplan, which
# make builds in release 1.4's build.
.PHONY: frozen-starts-gated
frozen-starts-gated: $(ECO_SRC)/patched
	$(SPARE_MAKE) final-bank frozen-starts

# whole sign-off runs of both configurations (GATED_SIGNOFF_ARGS=--record
# writes their figures to runs/signoff.csv); the top's reads the bank's run
GATED_SIGNOFF_ARGS ?=

.PHONY: signoff-bank-gated
signoff-bank-gated: bank-gated frozen-starts-gated
	signoff run signoff/rdr_bank_power.toml -j $(THREADS) $(GATED_SIGNOFF_ARGS) > $(GATED_BANK)/signoff.log 2>&1; \
	status=$$?; cat $(GATED_BANK)/signoff.log; exit $$status

.PHONY: signoff-top-gated
signoff-top-gated: top-gated frozen-starts-gated | signoff-bank-gated
	signoff run signoff/rdr_power.toml -j $(TOP_SIGNOFF_THREADS) $(GATED_SIGNOFF_ARGS) > $(GATED_TOP)/signoff.log 2>&1; \
	echo $$? > $(GATED_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(GATED_TOP)/signoff.log | tail -40
	@test "$$(cat $(GATED_TOP)/signoff.status)" = 0

# the own checks of release 1.5 on the new layouts, the timing of every new
# gate's enable, the SRAM clock activity of the bank's sign-off run and the
# equivalence proofs of both routed netlists
# each runs apart, so that one failure leaves the others
.PHONY: checks-gated checks-gated-own checks-gated-gates checks-gated-activity \
	checks-gated-bank-equivalence checks-gated-top-equivalence
checks-gated: checks-gated-own checks-gated-gates checks-gated-activity checks-gated-bank-equivalence \
	checks-gated-top-equivalence

checks-gated-own: $(GATED_SRC)/patched
	$(GATED_MAKE) -k $(GRADE_CHECKS) CHECK_STAGE=6_final

checks-gated-gates: $(GATED_SRC)/patched
	$(GATED_MAKE) gate-enable FLAT_EXTRACTION=signoff

checks-gated-activity:
	$(MAKE) --no-print-directory check-sram-activity SRAM_ACTIVITY_RUN=$(GATED_BANK_SIGNOFF)

checks-gated-bank-equivalence: $(GATED_SRC)/patched
	$(GATED_MAKE) equivalence-bank EQ_STAGE=6_final

# The top's station gates stand as copies at the leaves, which the checker
# pairs with none of the RTL's gates; the proof's netlist joins each gate's
# copies again, once it has checked that they share the gate's enables and
# are fed from clk through buffers alone (flow/gated/eq_gate_merge.tcl,
# tested by make test-eq-gate-merge).
checks-gated-top-equivalence: export EQ_NETLIST_EDIT = $(abspath flow/gated/eq_gate_merge.tcl)
checks-gated-top-equivalence: $(GATED_SRC)/patched
	$(GATED_MAKE) equivalence-top

# the merge joins a good netlist of three copies and stops on a copy with
# another enable and on one fed through an inverter
.PHONY: test-eq-gate-merge
test-eq-gate-merge:
	mkdir -p $(CHECKS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_EXE) -exit -no_init flow/gated/test_eq_gate_merge.tcl \
		> $(CHECKS)/eq_gate_merge_test.log 2>&1; status=$$?; \
	grep "^eq gate merge test" $(CHECKS)/eq_gate_merge_test.log; exit $$status

# the top's views, from its sign-off run, and their read-back
.PHONY: views-top-gated
views-top-gated: $(GATED_SRC)/patched
	$(GATED_MAKE) views-top check-views-top

# release 1.6: both levels from synthesis, both sign-off runs, the own
# checks and the top's views
.PHONY: signoff-gated
signoff-gated: signoff-bank-gated signoff-top-gated
	$(MAKE) --no-print-directory -k checks-gated views-top-gated

# hand-off views of release 1.6, by release 1.1's rule in its own build
.PHONY: handoff-gated
handoff-gated: $(GATED_SRC)/patched
	@test -s $(GATED_TOP)/views/rdr.lef || { echo "handoff: no release 1.6 top views; run make signoff first"; exit 1; }
	$(GATED_MAKE) handoff-1.1

# CI: the new bank through global placement, its checks and early sign-off
# run, and its equivalence proof
.PHONY: ci-bank-gated equivalence-bank-gated-ci
ci-bank-gated: $(GATED_SRC)/patched
	$(GATED_MAKE) ci-bank

equivalence-bank-gated-ci: $(GATED_SRC)/patched
	$(GATED_MAKE) equivalence-bank

# excerpts of the release 1.6 sign-off runs and own checks for the
# repository
.PHONY: excerpts-gated
excerpts-gated:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_bank_power signoff/reports/rdr_power
	$(EXCERPTS) summary --log $(GATED_BANK)/signoff.log --level rdr_bank_power --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_power/summary.txt
	$(EXCERPTS) summary --log $(GATED_TOP)/signoff.log --level rdr_power --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_power/summary.txt
	$(EXCERPTS) items --report $(GATED_BANK_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_power/timing_layout.txt
	$(EXCERPTS) items --report $(GATED_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_power/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.6.txt

# pictures of the routed bank and top
.PHONY: image-gated
image-gated: $(GATED_SRC)/patched
	$(GATED_MAKE) image-bank image-route-top

# the enable timing check must fail on constraints with the core clock at
# 300 ps
.PHONY: test-gate-enable
test-gate-enable:
	mkdir -p $(CHECKS)/gate_enable_bad
	sed -E 's/-name clk -period [0-9]+/-name clk -period 300/' $(SDC_DIR)/rdr_func.sdc > $(CHECKS)/gate_enable_bad/rdr_func.sdc
	grep -q -- "-name clk -period 300" $(CHECKS)/gate_enable_bad/rdr_func.sdc
	$(subst flow/flat_timing.tcl,flow/gated/gate_enable.tcl,$(call flat_run,func,slow,$(CHECKS)/gate_enable_bad/rdr_func.sdc,$(CHECKS)/gate_enable_bad/func_slow.log))
	@grep -h "^gate fail" $(CHECKS)/gate_enable_bad/func_slow.log | head -5
	@grep -q "^gate enable: [1-9][0-9]* gates, [1-9][0-9]* failures" $(CHECKS)/gate_enable_bad/func_slow.log
