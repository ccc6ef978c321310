# Release 1.4: the 1.125 GHz grade laid out again with spare cells at both
# levels (integration notes, section Spare cells), from release 1.3's
# sources, constraints and settings, in a build of its own under
# build/spare. Sign-off runs on signoff/rdr_bank_spare.toml and
# signoff/rdr_spare.toml.
SPARE_BUILD := $(BUILD)/spare
SPARE_BANK := $(SPARE_BUILD)/bank
SPARE_TOP := $(SPARE_BUILD)/top
SPARE_BANK_SIGNOFF := $(BUILD)/signoff/rdr_bank_spare
SPARE_TOP_SIGNOFF := $(BUILD)/signoff/rdr_spare

# The spares are made after the first global placement, ahead of each
# level's scan stitching, FIXED after detailed placement and ahead of the
# bank's repair there, and their flops and clock gates are kept once the
# tree is built and the chains stitched again.
SPARE_BANK_SETTINGS := POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_create.tcl) \
	SPARE_PLAN=$(abspath flow/bank/spare_plan.tcl) SPARE_AFTER_CREATE=$(abspath flow/bank/scan_stitch.tcl) \
	POST_DETAIL_PLACE_TCL=$(abspath flow/spare_fix.tcl) SPARE_AFTER_FIX=$(abspath flow/bank/place_repair.tcl) \
	SPARE_KEEP=$(abspath flow/spare_keep.tcl)
# The top's first layout with spares (run record Release 1.4 layouts) left
# the ingress window at 10.0/12.6 ps, the per-path window 6 ps narrower than
# release 1.3's, and the trim could take out no hold buffer: after the trim,
# the router's own repair on the routed wires works on the ingress paths
# alone, aiming them 18 ps over setup and 17 ps over hold on the flow's
# extraction, which reads both within a picosecond of sign-off's.
SPARE_TOP_SETTINGS := POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_create.tcl) \
	SPARE_PLAN=$(abspath flow/top/spare_plan.tcl) SPARE_AFTER_CREATE=$(abspath flow/top/scan_stitch.tcl) \
	POST_DETAIL_PLACE_TCL=$(abspath flow/spare_fix.tcl) SPARE_KEEP=$(abspath flow/spare_keep.tcl) \
	WINDOW_REPAIR=$(abspath tools/top_window_repair.tcl) WINDOW_REPAIR_ROUNDS=4 WINDOW_SETUP_AIM=18 WINDOW_HOLD_AIM=17
SPARE_SCRIPTS := $(GRADE_SCRIPTS) flow/spare_create.tcl flow/spare_fix.tcl flow/spare_keep.tcl
SPARE_BANK_SCRIPTS := flow/bank/spare_plan.tcl
SPARE_TOP_SCRIPTS := $(GRADE_TOP_SCRIPTS) flow/top/spare_plan.tcl tools/top_window_repair.tcl

SPARE_SETTINGS := BUILD=$(SPARE_BUILD) SDC_DIR=$(GRADE_SDC_DIR) \
	BANK_RTL="$(ECO_BANK_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOW_GRADE_BANK_SETTINGS="$(SPARE_BANK_SETTINGS)" \
	FLOW_GRADE_TOP_SETTINGS="$(GRADE_TOP_SETTINGS) $(SPARE_TOP_SETTINGS)" FLOW_GRADE_SCRIPTS="$(SPARE_SCRIPTS)" \
	FLOW_GRADE_BANK_SCRIPTS="$(SPARE_BANK_SCRIPTS)" FLOW_GRADE_TOP_SCRIPTS="$(SPARE_TOP_SCRIPTS)" \
	SPARE_BANK_PLAN=flow/bank/spare_plan.tcl SPARE_TOP_PLAN=flow/top/spare_plan.tcl \
	THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
	TOP_SIGNOFF=$(SPARE_TOP_SIGNOFF) BANK_PARASITICS=$(SPARE_BANK_SIGNOFF)/parasitics \
	TOP_PARASITICS=$(SPARE_TOP_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(GRADE_SDC_DIR)
SPARE_MAKE := $(MAKE) --no-print-directory $(SPARE_SETTINGS)

# any target of the flow in release 1.4's build: make spare-TARGET
spare-%: $(ECO_SRC)/patched
	$(SPARE_MAKE) $*

# The [frozen] tables hold both levels to release 1.3's ports, pins, pin
# order and outline, which stand from its floorplans on: make builds those
# in release 1.3's build and writes them as DEF.
.PHONY: frozen-starts-1125
frozen-starts-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) frozen-starts

.PHONY: bank-spare top-spare
bank-spare: $(ECO_SRC)/patched
	$(SPARE_MAKE) final-bank views-bank

top-spare: bank-spare
	$(SPARE_MAKE) final-top

SPARE_SIGNOFF_ARGS ?=

.PHONY: signoff-bank-spare
signoff-bank-spare: bank-spare frozen-starts-1125
	signoff run signoff/rdr_bank_spare.toml -j $(THREADS) $(SPARE_SIGNOFF_ARGS) > $(SPARE_BANK)/signoff.log 2>&1; \
	status=$$?; cat $(SPARE_BANK)/signoff.log; exit $$status

.PHONY: signoff-top-spare
signoff-top-spare: top-spare frozen-starts-1125 | signoff-bank-spare
	signoff run signoff/rdr_spare.toml -j $(TOP_SIGNOFF_THREADS) $(SPARE_SIGNOFF_ARGS) > $(SPARE_TOP)/signoff.log 2>&1; \
	echo $$? > $(SPARE_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(SPARE_TOP)/signoff.log | tail -40
	@test "$$(cat $(SPARE_TOP)/signoff.status)" = 0

# the own checks of release 1.3, the spare-cell checks among the size
# checks of both levels, and the equivalence proofs of both routed netlists
.PHONY: checks-spare
checks-spare: $(ECO_SRC)/patched
	$(SPARE_MAKE) -k $(GRADE_CHECKS) CHECK_STAGE=6_final
	$(SPARE_MAKE) equivalence-bank EQ_STAGE=6_final
	$(SPARE_MAKE) equivalence-top

.PHONY: views-top-spare
views-top-spare: $(ECO_SRC)/patched
	$(SPARE_MAKE) views-top check-views-top

# the routed databases from which a metal-only ECO starts
SPARE_ECO_START := $(SPARE_BUILD)/eco_start
.PHONY: eco-start-spare
eco-start-spare: $(ECO_SRC)/patched
	rm -rf $(SPARE_ECO_START)
	mkdir -p $(SPARE_ECO_START)
	cp $(SPARE_BANK)/orfs/results/asap7/rdr_bank/base/6_final.odb $(SPARE_ECO_START)/rdr_bank.odb
	cp $(SPARE_TOP)/orfs/results/asap7/rdr/base/6_final.odb $(SPARE_ECO_START)/rdr.odb
	cd $(SPARE_ECO_START) && md5sum rdr_bank.odb rdr.odb > manifest.txt && cat manifest.txt

# release 1.4: both levels from the sources to GDS with their spares, both
# sign-off runs, the own checks, the top's views and the ECO databases
.PHONY: signoff-spare
signoff-spare: signoff-bank-spare signoff-top-spare
	$(MAKE) --no-print-directory -k checks-spare views-top-spare eco-start-spare

.PHONY: handoff-spare
handoff-spare: $(ECO_SRC)/patched
	@test -s $(SPARE_TOP)/views/rdr.lef || { echo "handoff: no release 1.4 top views; run make signoff first"; exit 1; }
	$(SPARE_MAKE) handoff-1.1
	$(MAKE) --no-print-directory eco-start-spare

# the spare-cell check on the final bank, and failing on a copy with one
# spare broken; in CI the same on the placed bank of the CI flow
SPARE_TEST := $(SPARE_BANK)/spare_test
.PHONY: test-spare-check
test-spare-check: $(ECO_SRC)/patched
	rm -rf $(SPARE_TEST)
	$(SPARE_MAKE) spare-check-bank-broken SPARE_TEST=$(abspath $(SPARE_TEST))

.PHONY: test-spare-check-ci
test-spare-check-ci: $(ECO_SRC)/patched
	rm -rf $(SPARE_TEST)_ci
	$(SPARE_MAKE) spare-check-bank-broken SPARE_TEST=$(abspath $(SPARE_TEST))_ci \
		SPARE_TEST_DEF=$(abspath $(SPARE_BANK))/ci/placed.def SPARE_TEST_STAGE=placed

.PHONY: excerpts-spare
excerpts-spare:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_bank_spare signoff/reports/rdr_spare
	$(EXCERPTS) summary --log $(SPARE_BANK)/signoff.log --level rdr_bank_spare --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_spare/summary.txt
	$(EXCERPTS) summary --log $(SPARE_TOP)/signoff.log --level rdr_spare --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_spare/summary.txt
	$(EXCERPTS) items --report $(SPARE_BANK_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_spare/timing_layout.txt
	$(EXCERPTS) items --report $(SPARE_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_spare/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.4.txt

.PHONY: image-spare
image-spare: $(ECO_SRC)/patched
	$(SPARE_MAKE) image-route-top
