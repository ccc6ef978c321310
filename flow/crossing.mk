# Release 1.8: release 1.7 with the APB unit's crossing mended, so that a
# core reset during a command's crossing can't let BUSY read 0 while
# CORE_READY reads 0 (interface specification, section Resets alone and
# together). The patch stands in eco/crossing. It goes into a fifth copy,
# build/crossing/src, which is release 1.6's copy with it applied, and into
# the tall top's copy after eco/tall (flow/tall.mk). The strip top is laid
# out again under build/crossing with release 1.6's settings over release
# 1.6's bank, which it reads from build/gated, and is signed off on
# signoff/rdr_crossing.toml.
CROSSING := $(BUILD)/crossing
CROSSING_STAMPS := $(CROSSING)/stamps
CROSSING_SRC := $(CROSSING)/src
CROSSING_PATCHES := $(sort $(wildcard eco/crossing/*.patch))

$(CROSSING_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) $(CROSSING_PATCHES),$(ECO_COPIED))

$(CROSSING_SRC)/patched: $(CROSSING_STAMPS)/src.md5 $(GATED_SRC)/patched
	rm -rf $(CROSSING_SRC)
	mkdir -p $(CROSSING_SRC)
	cp -r $(addprefix $(GATED_SRC)/,$(ECO_COPIED)) $(CROSSING_SRC)/
	$(foreach patch,$(CROSSING_PATCHES),patch -s -p1 -d $(CROSSING_SRC) < $(patch) &&) true
	@! find $(CROSSING_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(CROSSING_PATCHES) > $@

.PHONY: crossing-src
crossing-src: $(CROSSING_SRC)/patched

CROSSING_TOP := $(CROSSING)/top
CROSSING_TOP_SIGNOFF := $(BUILD)/signoff/rdr_crossing
CROSSING_SDC_DIR := $(CROSSING_SRC)/constraints/$(GRADE)

# The strip top takes release 1.6's settings and scripts, but for the scan
# enable's repair after the route, which the tall top shares. The bank
# is release 1.6's: its views, GDS, DEF and netlist are read from release
# 1.6's build, and no bank target is made in this build.
CROSSING_BANK_FILES := TOP_BANK_VIEWS=$(GATED_BANK)/views TOP_BANK_GDS=$(GATED_BANK)/final/rdr_bank.gds \
	TOP_BANK_DEF=$(GATED_BANK)/final/rdr_bank.def CHECK_BANK_NETLIST=$(GATED_BANK)/final/rdr_bank.v
# - In a new layout of the top, a leaf buffer of the scan enable's tree gave
#   45 scan flops of position 1 348 ps of slew in shift at sign-off, over
#   their 320 ps, since the flow's repairs don't see scan_en under its case
#   analysis. After the route repair, the tree's cells are sized up on the
#   routed wires to 290 ps (flow/top/scan_enable_repair.tcl).
CROSSING_TOP_SETTINGS := $(filter-out POST_DETAIL_ROUTE_TCL=%,$(GRADE_TOP_SETTINGS) $(SPARE_TOP_SETTINGS) $(GATED_TOP_SETTINGS)) \
	POST_DETAIL_ROUTE_TCL=$(abspath flow/top/route_finish.tcl) SCAN_ENABLE_SLEW_AIM=290
CROSSING_TOP_SCRIPTS := $(SPARE_TOP_SCRIPTS) $(GATED_TOP_SCRIPTS) flow/top/route_finish.tcl flow/top/scan_enable_repair.tcl
CROSSING_SETTINGS := BUILD=$(CROSSING) SDC_DIR=$(CROSSING_SDC_DIR) \
	BANK_RTL="$(addprefix $(CROSSING_SRC)/,$(BANK_RTL))" TOP_RTL="$(addprefix $(CROSSING_SRC)/,$(TOP_RTL))" \
	$(CROSSING_BANK_FILES) \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" \
	FLOW_GRADE_TOP_SETTINGS="$(CROSSING_TOP_SETTINGS)" \
	FLOW_GRADE_SCRIPTS="$(SPARE_SCRIPTS)" FLOW_GRADE_TOP_SCRIPTS="$(CROSSING_TOP_SCRIPTS)" \
	SPARE_TOP_PLAN=flow/top/spare_plan.tcl \
	THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
	TOP_SIGNOFF=$(CROSSING_TOP_SIGNOFF) BANK_PARASITICS=$(GATED_BANK_SIGNOFF)/parasitics \
	TOP_PARASITICS=$(CROSSING_TOP_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(CROSSING_SDC_DIR) \
	TOP_SIZE_DONT_USE="$(GATED_TOP_SIZE_DONT_USE)"
CROSSING_MAKE := $(MAKE) --no-print-directory $(CROSSING_SETTINGS)

# any target of the top's flow in the strip's build of release 1.8:
# make crossing-TARGET
crossing-%: $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) $*

# the strip top's layout, over release 1.6's bank
.PHONY: top-crossing
top-crossing: bank-gated $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) final-top

# sign-off of the strip top; it reads the bank's sign-off run
CROSSING_SIGNOFF_ARGS ?=
.PHONY: signoff-top-crossing
signoff-top-crossing: top-crossing frozen-starts-gated | signoff-bank-gated
	signoff run signoff/rdr_crossing.toml -j $(TOP_SIGNOFF_THREADS) $(CROSSING_SIGNOFF_ARGS) > $(CROSSING_TOP)/signoff.log 2>&1; \
	echo $$? > $(CROSSING_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(CROSSING_TOP)/signoff.log | tail -40
	@test "$$(cat $(CROSSING_TOP)/signoff.status)" = 0

# release 1.6's own checks: the bank's in release 1.6's build, the top's in
# this one, each apart, so that one failure leaves the others
CROSSING_BANK_CHECKS := check-bank scan-check-bank
CROSSING_TOP_CHECKS := scan-check-top reset-x-check flat-timing-signoff port-window clock-check-top spine-check-top \
	size-check-top
.PHONY: checks-crossing checks-crossing-bank checks-crossing-own checks-crossing-gates checks-crossing-equivalence \
	views-top-crossing
checks-crossing: checks-crossing-bank checks-crossing-own checks-crossing-gates checks-crossing-equivalence

checks-crossing-bank: $(GATED_SRC)/patched
	$(GATED_MAKE) -k $(CROSSING_BANK_CHECKS) CHECK_STAGE=6_final
	$(MAKE) --no-print-directory check-sram-activity SRAM_ACTIVITY_RUN=$(GATED_BANK_SIGNOFF)
	$(GATED_MAKE) equivalence-bank EQ_STAGE=6_final

checks-crossing-own: $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) -k $(CROSSING_TOP_CHECKS) CHECK_STAGE=6_final

checks-crossing-gates: $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) gate-enable FLAT_EXTRACTION=signoff

checks-crossing-equivalence: export EQ_NETLIST_EDIT = $(abspath flow/gated/eq_gate_merge.tcl)
checks-crossing-equivalence: $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) equivalence-top

# the top's views, from its sign-off run, and their read-back
views-top-crossing: $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) views-top check-views-top

.PHONY: signoff-crossing
signoff-crossing: signoff-top-crossing
	$(MAKE) --no-print-directory -k checks-crossing views-top-crossing

# hand-off views of the strip top with release 1.6's bank, by the tall top's
# rule in this build
CROSSING_HANDOFF := $(CROSSING)/handoff
.PHONY: handoff-crossing
handoff-crossing: $(CROSSING_SRC)/patched
	@test -s $(CROSSING_TOP)/views/rdr.lef || { echo "handoff: no release 1.8 strip views; run make signoff first"; exit 1; }
	$(CROSSING_MAKE) handoff-tall-views HANDOFF=$(CROSSING_HANDOFF)

# picture of the routed strip top
.PHONY: image-crossing
image-crossing: $(CROSSING_SRC)/patched
	$(CROSSING_MAKE) image-route-top

# excerpts of the strip top's sign-off run and own checks, from the output of
# its side of the release run (RELEASE_LOG)
.PHONY: excerpts-crossing
excerpts-crossing:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_bank_power signoff/reports/rdr_crossing
	$(EXCERPTS) summary --log $(GATED_BANK)/signoff.log --level rdr_bank_power --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_power/summary.txt
	$(EXCERPTS) items --report $(GATED_BANK_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_power/timing_layout.txt
	$(EXCERPTS) summary --log $(CROSSING_TOP)/signoff.log --level rdr_crossing --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_crossing/summary.txt
	$(EXCERPTS) items --report $(CROSSING_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_crossing/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.8_strip.txt

# release 1.8: release 1.6's bank from synthesis with its sign-off run, the
# strip top and the tall top laid out over it, release 1.6's strip top (the
# tall top's [frozen] start), and then the two new tops' sign-off runs and
# own checks side by side (CROSSING_SIGNOFF_ARGS and TALL_SIGNOFF_ARGS
# =--record write their figures to runs/signoff.csv)
.PHONY: signoff-1.8 handoff-1.8 release-crossing
handoff-1.8: handoff-crossing handoff-tall

signoff-1.8:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-bank-gated top-gated top-crossing top-tall frozen-starts-gated || status=1; \
	mkdir -p $(RELEASE); \
	{ $(MAKE) --no-print-directory -k release-crossing > $(RELEASE)/crossing.log 2>&1; echo $$? > $(RELEASE)/crossing.status; } & \
	{ $(MAKE) --no-print-directory -k release-tall > $(RELEASE)/tall.log 2>&1; echo $$? > $(RELEASE)/tall.status; } & \
	wait; \
	cat $(RELEASE)/crossing.log $(RELEASE)/tall.log; \
	echo "release strip: exit $$(cat $(RELEASE)/crossing.status), tall: exit $$(cat $(RELEASE)/tall.status)"; \
	test "$$(cat $(RELEASE)/crossing.status)" = 0 || status=1; \
	test "$$(cat $(RELEASE)/tall.status)" = 0 || status=1; \
	exit $$status

# the strip top's sign-off run, release 1.6's own checks and the views, on
# the layouts made before
release-crossing:
	@status=0; \
	signoff run signoff/rdr_crossing.toml -j $(TOP_SIGNOFF_THREADS) $(CROSSING_SIGNOFF_ARGS) > $(CROSSING_TOP)/signoff.log 2>&1 || status=1; \
	grep -E "^(SIGNOFF|FAIL|OPEN)" $(CROSSING_TOP)/signoff.log | tail -40; \
	$(GATED_MAKE) -k $(CROSSING_BANK_CHECKS) CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory check-sram-activity SRAM_ACTIVITY_RUN=$(GATED_BANK_SIGNOFF) || status=1; \
	$(GATED_MAKE) equivalence-bank EQ_STAGE=6_final || status=1; \
	$(CROSSING_MAKE) -k $(CROSSING_TOP_CHECKS) CHECK_STAGE=6_final || status=1; \
	$(CROSSING_MAKE) gate-enable FLAT_EXTRACTION=signoff || status=1; \
	EQ_NETLIST_EDIT=$(abspath flow/gated/eq_gate_merge.tcl) $(CROSSING_MAKE) equivalence-top || status=1; \
	$(CROSSING_MAKE) views-top check-views-top || status=1; \
	exit $$status
