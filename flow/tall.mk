# Release 1.7: a second top level, the tall outline (design plan, section
# Tall outline), over release 1.6's bank byte for byte, with the same
# function, ports, clocks and modes. Its RTL patch stands in eco/tall and
# goes into a fourth copy, build/tall/src, which is release 1.6's copy with
# it applied. The tall top is laid out under build/tall by the strip's flow
# with its own configuration and the scripts of flow/tall, reads release
# 1.6's bank from build/gated, and is signed off on signoff/rdr_tall.toml.
# From release 1.8 on, the copy also takes the APB unit's mended crossing
# (eco/crossing) after its own patch; release 1.7's layout t14 is built
# without it at commit 5022607.
TALL := $(BUILD)/tall
TALL_STAMPS := $(TALL)/stamps
TALL_SRC := $(TALL)/src
TALL_PATCHES := $(sort $(wildcard eco/tall/*.patch)) $(sort $(wildcard eco/crossing/*.patch))

$(TALL_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES) $(GATED_PATCHES) $(TALL_PATCHES),$(ECO_COPIED))

$(TALL_SRC)/patched: $(TALL_STAMPS)/src.md5 $(GATED_SRC)/patched
	rm -rf $(TALL_SRC)
	mkdir -p $(TALL_SRC)
	cp -r $(addprefix $(GATED_SRC)/,$(ECO_COPIED)) $(TALL_SRC)/
	$(foreach patch,$(TALL_PATCHES),patch -s -p1 -d $(TALL_SRC) < $(patch) &&) true
	@! find $(TALL_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(TALL_PATCHES) > $@

.PHONY: tall-src
tall-src: $(TALL_SRC)/patched

TALL_TOP := $(TALL)/top
TALL_TOP_SIGNOFF := $(BUILD)/signoff/rdr_tall
TALL_SDC_DIR := $(TALL_SRC)/constraints/$(GRADE)
TALL_TOP_RTL := $(addprefix $(TALL_SRC)/,$(TOP_RTL))
TALL_BANK_RTL := $(addprefix $(TALL_SRC)/,$(BANK_RTL))

# The tall top takes release 1.6's top settings, but for the clock trunk's
# hooks, the spare plan and the scan walk, which are the tall outline's, and
# the trunk's trims, which follow from its own arrivals (run record Release
# 1.7 layouts):
# - The ingress window is set by the derates on the hub's whole clock path.
#   At release 1.6's trims (four delay cells ahead of the taps of positions
#   0 and 2, as the grade gives the strip's position 0, six in the hub's
#   delay line, later five, and the ingress registers built 30 ps ahead) it
#   came out 17.6 ps wide on the flow's extraction, against 30 for its aim
#   of 15 ps on each side. Without delay cells ahead of the taps the
#   stations' common arrival and the hub come about 70 ps earlier at the
#   slow corner, with three cells in the hub's delay line, and the ingress
#   registers built further ahead trade hold buffers on their paths for
#   lead: at 45 ps, as in release 1.1, the window was 36 ps wide on the
#   flow's extraction and 35.8 on sign-off's, but 21 ingress registers lay
#   up to 45.9 ps ahead of the mean arrival at the slow corner, over the
#   44.45 ps that sign-off allows port registers, so they are built 40 ps
#   ahead. The hub then lies within 17 ps of the stations' common arrival,
#   positions 0 and 2 lie 60 to 85 ps ahead of 1 and 3 at the slow corner,
#   and the spine hops take at most 55% of the period. From layout to
#   layout the window moved by up to 15 ps at the same trims, and at 40 ps
#   it missed 15 ps of hold (run record Release 1.7 layouts).
TALL_CLOCK_SETTINGS := CLOCK_TAP_DELAYS=0,0,0,0 CLOCK_HUB_DELAY=3 INGRESS_AHEAD=40
# - after release 1.6's hook after the tree, the request stations' hops into
#   their banks are repaired towards 33% of the period, bare ports get their
#   buffer again and the scan enable's tree is held to 250 ps of slew
#   (flow/tall/cts_post.tcl); after the route repair, the tree is sized up
#   on the routed wires to 290 ps, where the scan flops of position 0 had
#   reached 330 to 362 ps (flow/top/scan_enable_repair.tcl)
TALL_TOP_SETTINGS := $(filter-out PRE_CTS_TCL=% POST_CTS_TCL=% SPARE_PLAN=% SPARE_AFTER_CREATE=% CLOCK_TAP_DELAYS=% CLOCK_HUB_DELAY=% INGRESS_AHEAD=% POST_DETAIL_ROUTE_TCL=%,\
	$(GRADE_TOP_SETTINGS) $(SPARE_TOP_SETTINGS) $(GATED_TOP_SETTINGS)) \
	PRE_CTS_TCL=$(abspath flow/tall/cts_pre.tcl) POST_CTS_TCL=$(abspath flow/tall/cts_post.tcl) BANK_HOP_AIM=0.33 \
	SPARE_PLAN=$(abspath flow/tall/spare_plan.tcl) SPARE_AFTER_CREATE=$(abspath flow/tall/scan_stitch.tcl) $(TALL_CLOCK_SETTINGS) \
	POST_DETAIL_ROUTE_TCL=$(abspath flow/top/route_finish.tcl) SCAN_ENABLE_SLEW_AIM=290
# the layout's scripts, whose content the stamps hold; the checks' scripts
# of the folder are not among them
TALL_CHECK_SCRIPTS := flow/tall/channels.tcl flow/tall/check_floorplan.tcl flow/tall/clock_arrivals.tcl flow/tall/spare_hole.py
TALL_SCRIPTS := $(sort $(filter-out $(TALL_CHECK_SCRIPTS),$(wildcard flow/tall/*.tcl))) tools/tall_route_release.tcl \
	flow/top/route_finish.tcl flow/top/scan_enable_repair.tcl

# The bank is release 1.6's: its views, GDS, DEF and netlist are read from
# release 1.6's build, which make builds first, and no bank target is made
# in the tall build.
TALL_BANK_FILES := TOP_BANK_VIEWS=$(GATED_BANK)/views TOP_BANK_GDS=$(GATED_BANK)/final/rdr_bank.gds \
	TOP_BANK_DEF=$(GATED_BANK)/final/rdr_bank.def CHECK_BANK_NETLIST=$(GATED_BANK)/final/rdr_bank.v
TALL_SETTINGS := BUILD=$(TALL) SDC_DIR=$(TALL_SDC_DIR) \
	BANK_RTL="$(TALL_BANK_RTL)" TOP_RTL="$(TALL_TOP_RTL)" $(TALL_BANK_FILES) \
	TOP_CONFIG=flow/tall/config.mk TOP_CHANNEL_CHECK=flow/tall/channels.tcl \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOW_GRADE_TOP_SETTINGS="$(TALL_TOP_SETTINGS)" \
	FLOW_GRADE_SCRIPTS="$(SPARE_SCRIPTS)" FLOW_GRADE_TOP_SCRIPTS="$(SPARE_TOP_SCRIPTS) $(GATED_TOP_SCRIPTS) $(TALL_SCRIPTS)" \
	SPARE_TOP_PLAN=flow/tall/spare_plan.tcl \
	THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
	TOP_SIGNOFF=$(TALL_TOP_SIGNOFF) BANK_PARASITICS=$(GATED_BANK_SIGNOFF)/parasitics \
	TOP_PARASITICS=$(TALL_TOP_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(TALL_SDC_DIR) \
	TOP_SIZE_DONT_USE="$(GATED_TOP_SIZE_DONT_USE)"
TALL_MAKE := $(MAKE) --no-print-directory $(TALL_SETTINGS)

# any target of the top's flow in the tall build: make tall-TARGET
tall-%: $(TALL_SRC)/patched
	$(TALL_MAKE) $*

# the tall top's layout, over release 1.6's bank
.PHONY: top-tall
top-tall: bank-gated $(TALL_SRC)/patched
	$(TALL_MAKE) final-top

# sign-off of the tall top; it reads the bank's sign-off run, and its
# [frozen] table holds it to release 1.6's routed top
TALL_SIGNOFF_ARGS ?=
.PHONY: signoff-top-tall
signoff-top-tall: top-tall | signoff-bank-gated top-gated
	signoff run signoff/rdr_tall.toml -j $(TOP_SIGNOFF_THREADS) $(TALL_SIGNOFF_ARGS) > $(TALL_TOP)/signoff.log 2>&1; \
	echo $$? > $(TALL_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(TALL_TOP)/signoff.log | tail -40
	@test "$$(cat $(TALL_TOP)/signoff.status)" = 0

# every own check of release 1.6's top on the tall top, each apart, so that
# one failure leaves the others
TALL_CHECKS := scan-check-top reset-x-check flat-timing-signoff port-window clock-check-top spine-check-top size-check-top
.PHONY: checks-tall checks-tall-own checks-tall-equivalence views-top-tall
checks-tall: checks-tall-own checks-tall-equivalence

checks-tall-own: $(TALL_SRC)/patched
	$(TALL_MAKE) -k $(TALL_CHECKS) CHECK_STAGE=6_final

checks-tall-equivalence: export EQ_NETLIST_EDIT = $(abspath flow/gated/eq_gate_merge.tcl)
checks-tall-equivalence: $(TALL_SRC)/patched
	$(TALL_MAKE) equivalence-top

# the tall top's views, from its sign-off run, and their read-back
views-top-tall: $(TALL_SRC)/patched
	$(TALL_MAKE) views-top check-views-top

.PHONY: signoff-tall
signoff-tall: signoff-top-tall
	$(MAKE) --no-print-directory -k checks-tall views-top-tall

# hand-off views of the tall top with release 1.6's bank, by release 1.1's
# rule in the tall build
TALL_HANDOFF := $(TALL)/handoff
.PHONY: handoff-tall
handoff-tall: $(TALL_SRC)/patched
	@test -s $(TALL_TOP)/views/rdr.lef || { echo "handoff: no tall top views; run make signoff first"; exit 1; }
	$(TALL_MAKE) handoff-tall-views HANDOFF=$(TALL_HANDOFF)

.PHONY: handoff-tall-views
handoff-tall-views:
	@$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_newer,$(TOP_PARASITICS)/$(corner).spef,$(TOP_RESULTS)/6_final.gds) &&) true
	rm -rf $(HANDOFF).new
	mkdir -p $(HANDOFF).new/rdr_bank $(HANDOFF).new/rdr
	@echo "md5  view  source" > $(HANDOFF).new/manifest.txt
	$(call handoff_view,rdr_bank/rdr_bank.gds,$(TOP_BANK_GDS))
	$(call handoff_view,rdr_bank/rdr_bank.lef,$(TOP_BANK_LEF))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,rdr_bank/rdr_bank_$(corner).lib,$(TOP_BANK_VIEWS)/rdr_bank_$(corner).lib))
	$(call handoff_view,rdr_bank/rdr_bank.v,$(CHECK_BANK_NETLIST))
	$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_view,rdr_bank/rdr_bank_$(corner).spef,$(BANK_PARASITICS)/$(corner).spef))
	$(call handoff_view,rdr_bank/rdr_bank.sdc,$(BANK_SDC))
	$(call handoff_view,rdr/rdr.gds,$(TOP_RESULTS)/6_final.gds)
	$(call handoff_view,rdr/rdr.lef,$(TOP_VIEWS)/rdr.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,rdr/rdr_$(corner).lib,$(TOP_VIEWS)/rdr_$(corner).lib))
	$(call handoff_view,rdr/rdr.v,$(TOP_RESULTS)/6_final.v)
	$(call handoff_view,rdr/rdr_flat.v,$(CHECK_BANK_NETLIST) $(TOP_RESULTS)/6_final.v)
	$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_view,rdr/rdr_$(corner).spef,$(TOP_PARASITICS)/$(corner).spef))
	$(foreach mode,func shift,$(call handoff_view,rdr/rdr_$(mode).sdc,$(HANDOFF_SDC_DIR)/rdr_$(mode).sdc))
	flow/handoff_note.sh $(TOP_RESULTS)/6_final.v > $(HANDOFF).new/README.txt
	@echo "$$(md5sum < $(HANDOFF).new/README.txt | cut -c1-32)  README.txt  flow/handoff_note.sh $(TOP_RESULTS)/6_final.v" >> $(HANDOFF).new/manifest.txt
	@test $$(grep -c "^module " $(HANDOFF).new/rdr/rdr_flat.v) -eq 2 || { echo "handoff: rdr_flat.v must hold two modules"; exit 1; }
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)
	@cat $(HANDOFF)/manifest.txt

# pictures of the placed and the routed tall top
.PHONY: image-tall
image-tall: $(TALL_SRC)/patched
	$(TALL_MAKE) image-route-top

# clock arrivals of the hub, the ingress registers, each station and each
# bank's registers at both corners, on a stage of the tall top
.PHONY: clock-arrivals-tall
clock-arrivals-tall: $(TALL_SRC)/patched
	$(TALL_MAKE) clock-arrivals-top

.PHONY: clock-arrivals-top
clock-arrivals-top: $(TOP_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p $(TOP_CHECKS)
	$(foreach corner,slow fast,$(call top_run,flow/tall/clock_arrivals.tcl,arrivals_$(corner)_func,CORNERS=$(corner) \
		CHECK_MODE=func CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(abspath $(SDC_DIR)/rdr_func.sdc)) && \
		cp $(TOP_LOGS)/arrivals_$(corner)_func.log $(TOP_CHECKS)/arrivals_$(corner)_$(CHECK_STAGE).log &&) true
	@grep -h "^arrival" $(TOP_CHECKS)/arrivals_*_$(CHECK_STAGE).log
	@! grep -q -h "^arrival fail" $(TOP_CHECKS)/arrivals_*_$(CHECK_STAGE).log

# release 1.7: release 1.6's bank and strip top from synthesis with their
# sign-off runs and own checks, then the tall top over the same bank with
# its own (TALL_SIGNOFF_ARGS=--record writes its figures to
# runs/signoff.csv, as GATED_SIGNOFF_ARGS does release 1.6's)
#
# The layouts and the bank's sign-off run go first, one after the other.
# Then each top's sign-off run and own checks go side by side, each in a
# make of its own that calls only its own build's targets, so that neither
# touches the other's stamps.
RELEASE := $(BUILD)/release
.PHONY: signoff-1.6 handoff-1.6 signoff-1.7 handoff-1.7 release-strip release-tall
signoff-1.6: signoff-gated
handoff-1.6: handoff-gated
handoff-1.7: handoff-gated handoff-tall

signoff-1.7:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-bank-gated top-gated top-tall frozen-starts-gated || status=1; \
	mkdir -p $(RELEASE); \
	{ $(MAKE) --no-print-directory -k release-strip > $(RELEASE)/strip.log 2>&1; echo $$? > $(RELEASE)/strip.status; } & \
	{ $(MAKE) --no-print-directory -k release-tall > $(RELEASE)/tall.log 2>&1; echo $$? > $(RELEASE)/tall.status; } & \
	wait; \
	cat $(RELEASE)/strip.log $(RELEASE)/tall.log; \
	echo "release strip: exit $$(cat $(RELEASE)/strip.status), tall: exit $$(cat $(RELEASE)/tall.status)"; \
	test "$$(cat $(RELEASE)/strip.status)" = 0 || status=1; \
	test "$$(cat $(RELEASE)/tall.status)" = 0 || status=1; \
	exit $$status

# the strip top's sign-off run and release 1.6's own checks and views, on
# the layouts made before
release-strip:
	@status=0; \
	signoff run signoff/rdr_power.toml -j $(TOP_SIGNOFF_THREADS) $(GATED_SIGNOFF_ARGS) > $(GATED_TOP)/signoff.log 2>&1 || status=1; \
	grep -E "^(SIGNOFF|FAIL|OPEN)" $(GATED_TOP)/signoff.log | tail -40; \
	$(GATED_MAKE) -k $(GRADE_CHECKS) CHECK_STAGE=6_final || status=1; \
	$(GATED_MAKE) gate-enable FLAT_EXTRACTION=signoff || status=1; \
	$(MAKE) --no-print-directory check-sram-activity SRAM_ACTIVITY_RUN=$(GATED_BANK_SIGNOFF) || status=1; \
	$(GATED_MAKE) equivalence-bank EQ_STAGE=6_final || status=1; \
	EQ_NETLIST_EDIT=$(abspath flow/gated/eq_gate_merge.tcl) $(GATED_MAKE) equivalence-top || status=1; \
	$(GATED_MAKE) views-top check-views-top || status=1; \
	exit $$status

# the tall top's sign-off run, its own checks, the new gates' enable timing
# and the views
release-tall:
	@status=0; \
	signoff run signoff/rdr_tall.toml -j $(TOP_SIGNOFF_THREADS) $(TALL_SIGNOFF_ARGS) > $(TALL_TOP)/signoff.log 2>&1 || status=1; \
	grep -E "^(SIGNOFF|FAIL|OPEN)" $(TALL_TOP)/signoff.log | tail -40; \
	$(TALL_MAKE) -k $(TALL_CHECKS) clock-arrivals-top spare-check-top-hole CHECK_STAGE=6_final || status=1; \
	$(TALL_MAKE) gate-enable FLAT_EXTRACTION=signoff || status=1; \
	EQ_NETLIST_EDIT=$(abspath flow/gated/eq_gate_merge.tcl) $(TALL_MAKE) equivalence-top || status=1; \
	$(TALL_MAKE) views-top check-views-top || status=1; \
	exit $$status

# The spare-cell check must pass on the tall top's final DEF and fail on a
# copy with the two clusters of the grid row nearest the hub's middle moved
# 76 placement rows (20.52 um) north, which leaves the hub cells of that
# row out of reach.
TALL_SPARE_HOLE := h32,h33
.PHONY: test-spare-check-tall spare-check-top-hole
test-spare-check-tall: $(TALL_SRC)/patched
	$(TALL_MAKE) spare-check-top-hole

spare-check-top-hole: $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_CHECKS)/spare_hole
	mkdir -p $(TOP_CHECKS)/spare_hole
	python3 flow/tall/spare_hole.py --def $(TOP_RESULTS)/6_final.def --groups $(TALL_SPARE_HOLE) --rows 76 \
		-o $(TOP_CHECKS)/spare_hole/rdr.def
	$(call spare_check,$(SPARE_TOP_PLAN),$(TOP_RESULTS)/6_final.def,$(filter-out %fakeram_256x128.lef %fakeram_256x64.lef,$(BANK_LEFS)) $(abspath $(TOP_BANK_LEF)),$(TOP_DONT_USE),$(TOP_CHECKS)/spare_hole/good.log) || true
	grep -E "^spare (count|reach|clusters)" $(TOP_CHECKS)/spare_hole/good.log
	grep -q "^spare: 0 failures" $(TOP_CHECKS)/spare_hole/good.log
	$(call spare_check,$(SPARE_TOP_PLAN),$(TOP_CHECKS)/spare_hole/rdr.def,$(filter-out %fakeram_256x128.lef %fakeram_256x64.lef,$(BANK_LEFS)) $(abspath $(TOP_BANK_LEF)),$(TOP_DONT_USE),$(TOP_CHECKS)/spare_hole/hole.log) || true
	grep -E "^spare (fail|reach)" $(TOP_CHECKS)/spare_hole/hole.log | head -8
	grep -q "^spare fail: .* from the nearest cluster, beyond 20.0 um" $(TOP_CHECKS)/spare_hole/hole.log

# excerpts of the tall top's sign-off run and own checks for the repository,
# from the output of its side of the release run (RELEASE_LOG)
.PHONY: excerpts-tall
excerpts-tall:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_tall
	$(EXCERPTS) summary --log $(TALL_TOP)/signoff.log --level rdr_tall --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_tall/summary.txt
	$(EXCERPTS) items --report $(TALL_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_tall/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.8_tall.txt
