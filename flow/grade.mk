# Release 1.3: the 1.125 GHz grade (889 ps) of release 1.2's design. Both
# levels are laid out anew, by the same flow and scripts as release 1.1, from
# release 1.2's sources (the copy under build/eco/src with the patches of
# eco/, so that code 12 is synthesized) and the grade's constraints under
# constraints/1125, in a build of their own under build/1125. Sign-off runs
# on signoff/rdr_bank_1125.toml and signoff/rdr_1125.toml.
GRADE := 1125
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_BANK := $(GRADE_BUILD)/bank
GRADE_TOP := $(GRADE_BUILD)/top
GRADE_BANK_SIGNOFF := $(BUILD)/signoff/rdr_bank_$(GRADE)
GRADE_TOP_SIGNOFF := $(BUILD)/signoff/rdr_$(GRADE)
GRADE_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
GRADE_THREADS ?= $(THREADS)
GRADE_TOP_THREADS ?= $(TOP_THREADS)

# Settings that the grade adds to release 1.1's flow, each for a cause that
# the run record "Release 1.3 layouts" gives. Releases 1.1 and 1.2 are
# built without them, so that their layouts stay as they were.
# - The flow's floorplan and detailed placement steps set no dont-use list
#   ahead of their repairs, which put 1,595 cells of listed masters into the
#   release 1.1 bank's placement: a hook sets it before each.
GRADE_FLOW_SETTINGS := PRE_FLOORPLAN_TCL=$(abspath flow/dont_use.tcl) PRE_DETAIL_PLACE_TCL=$(abspath flow/dont_use.tcl)
# - Position 0's stations were clocked 54 ps (slow) to about 100 ps (fast)
#   ahead of the hub's return registers, whose hold cells took the response
#   hops from position 0 to 67-71% of the period. Four delay cells stand
#   ahead of position 0's tap.
# - With position 0 later, the mean arrival moved, and the ingress
#   registers built 45, 39 and 35 ps ahead lay 49.7, 45.7 and 45.0 ps from
#   it at the slow corner, over the 44.45 ps (5% of the period) that
#   sign-off allows port registers: they are built 30 ps ahead.
# - The register behind hdr_ready keeps the tree's arrival: built ahead, it
#   missed flat hold at hdr_ready by 3.8 ps at the fast corner.
# - Flat timing counts the verdict outputs from the mean of every register,
#   the banks' included, which lies about 36 ps later than the top's own at
#   the fast corner, and flat hold missed there by 3.5 ps: the repairs ask
#   50 ps more hold at the verdict outputs, whose setup has 128 ps left.
GRADE_TOP_SETTINGS := CLOCK_TAP_DELAYS=4,0,0,0 INGRESS_AHEAD=30 INGRESS_AHEAD_SKIP=u_ingress.ready_register* \
	OUTPUT_HOLD_EXTRA=50
# - The spine hops to position 3 came out of routing at 64-73% of the
#   period. After the detailed route, the hops whose worst path takes over
#   60% get a maximum delay of 63% on their data path, for three rounds of
#   repair on the extracted wires (flow/top/route_repair.tcl), and the
#   ingress paths are trimmed to a hold floor of 16 ps (window_trim.tcl).
GRADE_TOP_SETTINGS += POST_DETAIL_ROUTE_TCL=$(abspath flow/top/route_repair.tcl) \
	TOP_ROUTED_REPAIR=$(abspath tools/top_routed_repair.tcl) ROUTED_REPAIR_ROUNDS=3 \
	SPINE_ROUTED_LIMIT=0.60 SPINE_ROUTED_AIM=0.63 WINDOW_HOLD_FLOOR=16

# the scripts that those settings name, whose content the stamps hold
GRADE_SCRIPTS := flow/dont_use.tcl
GRADE_TOP_SCRIPTS := flow/top/route_repair.tcl flow/top/window_trim.tcl tools/top_routed_repair.tcl

GRADE_SETTINGS := BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_SDC_DIR) \
	FLOW_GRADE_SCRIPTS="$(GRADE_SCRIPTS)" FLOW_GRADE_TOP_SCRIPTS="$(GRADE_TOP_SCRIPTS)" \
	BANK_RTL="$(ECO_BANK_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOW_GRADE_TOP_SETTINGS="$(GRADE_TOP_SETTINGS)" THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
	TOP_SIGNOFF=$(GRADE_TOP_SIGNOFF) BANK_PARASITICS=$(GRADE_BANK_SIGNOFF)/parasitics \
	TOP_PARASITICS=$(GRADE_TOP_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(GRADE_SDC_DIR)
GRADE_MAKE := $(MAKE) --no-print-directory $(GRADE_SETTINGS)

# any target of the flow in the grade's build: make grade-TARGET
grade-%: $(ECO_SRC)/patched
	$(GRADE_MAKE) $*

# The [frozen] tables hold each level's ports, pins, pin order and outline to
# release 1.2's, whose pins stand from the floorplan on: the release 1.1
# floorplans, which release 1.2 keeps, written as DEF.
FROZEN_BANK_DEF := $(BANK)/floorplan.def
FROZEN_TOP_DEF := $(TOP)/floorplan.def

$(FROZEN_BANK_DEF): $(BANK_RESULTS)/2_floorplan.odb
	RESULTS_DIR=$(BANK_RESULTS) STAGE=2_floorplan DEF_FILE=$@ \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_def.tcl > /dev/null

$(FROZEN_TOP_DEF): $(TOP_RESULTS)/2_floorplan.odb
	RESULTS_DIR=$(TOP_RESULTS) STAGE=2_floorplan DEF_FILE=$@ \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_def.tcl > /dev/null

.PHONY: frozen-starts
frozen-starts: $(FROZEN_BANK_DEF) $(FROZEN_TOP_DEF)

# layouts of the grade, bank first, whose views the top reads
.PHONY: bank-1125 top-1125
bank-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) final-bank views-bank

top-1125: bank-1125
	$(GRADE_MAKE) final-top

# whole sign-off runs of both configurations (GRADE_SIGNOFF_ARGS=--record
# writes their figures to runs/signoff.csv); the top's reads the bank's run
GRADE_SIGNOFF_ARGS ?=

.PHONY: signoff-bank-1125
signoff-bank-1125: bank-1125 $(FROZEN_BANK_DEF)
	signoff run signoff/rdr_bank_$(GRADE).toml -j $(THREADS) $(GRADE_SIGNOFF_ARGS) > $(GRADE_BANK)/signoff.log 2>&1; \
	status=$$?; cat $(GRADE_BANK)/signoff.log; exit $$status

.PHONY: signoff-top-1125
signoff-top-1125: top-1125 $(FROZEN_TOP_DEF) | signoff-bank-1125
	signoff run signoff/rdr_$(GRADE).toml -j $(TOP_SIGNOFF_THREADS) $(GRADE_SIGNOFF_ARGS) > $(GRADE_TOP)/signoff.log 2>&1; \
	echo $$? > $(GRADE_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(GRADE_TOP)/signoff.log | tail -40
	@test "$$(cat $(GRADE_TOP)/signoff.status)" = 0

# the project's own checks on the grade's layouts, and the project's
# equivalence proofs of both routed netlists
GRADE_CHECKS := check-bank scan-check-bank scan-check-top reset-x-check flat-timing-signoff port-window \
	clock-check-top spine-check-top size-check-top

.PHONY: checks-1125
checks-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) -k $(GRADE_CHECKS) CHECK_STAGE=6_final
	$(GRADE_MAKE) equivalence-bank EQ_STAGE=6_final
	$(GRADE_MAKE) equivalence-top

# the top's views, from its sign-off run, and their read-back
.PHONY: views-top-1125
views-top-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) views-top check-views-top

# release 1.3: both levels of the grade from the sources to GDS, both
# sign-off runs, the own checks and the top's views
.PHONY: signoff-1125
signoff-1125: signoff-bank-1125 signoff-top-1125
	$(MAKE) --no-print-directory -k checks-1125 views-top-1125

# hand-off views of release 1.3, by release 1.1's rule in the grade's build
.PHONY: handoff-1125
handoff-1125: $(ECO_SRC)/patched
	@test -s $(GRADE_TOP)/views/rdr.lef || { echo "handoff: no release 1.3 top views; run make signoff first"; exit 1; }
	$(GRADE_MAKE) handoff-1.1

# The size checks' count of dont-use cells must fail on a layout that holds
# some: the release 1.1 bank's global placement, where the flow's floorplan
# repair put 88 in. On the grade's (DONT_USE_EXPECT=none) it finds none.
DONT_USE_TEST := $(BUILD)/dont_use_test
DONT_USE_EXPECT ?= fail

.PHONY: test-size-dont-use
test-size-dont-use: BANK_CHECKS = $(DONT_USE_TEST)
test-size-dont-use: $(BANK_RESULTS)/3_3_place_gp.odb
	rm -rf $(DONT_USE_TEST)
	mkdir -p $(DONT_USE_TEST)
	$(call check_run,size_check,slow,3_3_place_gp) || true
	grep -E "^size (dont-use|fail)" $(DONT_USE_TEST)/size_check_slow.log
	@if [ "$(DONT_USE_EXPECT)" = fail ]; then \
		grep -q "^size fail: [0-9]* cells of the flow's dont-use masters, over 0" $(DONT_USE_TEST)/size_check_slow.log; \
	else grep -q "^size dont-use: 0 cells" $(DONT_USE_TEST)/size_check_slow.log; fi

.PHONY: test-size-dont-use-1125
test-size-dont-use-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) test-size-dont-use DONT_USE_EXPECT=none

# and the top's must fail on a copy of the routed top with one buffer made
# a master of the top's list
TOP_DONT_USE_TEST := $(GRADE_TOP)/dont_use_test
.PHONY: test-size-top-dont-use
test-size-top-dont-use: $(ECO_SRC)/patched
	rm -rf $(TOP_DONT_USE_TEST)
	mkdir -p $(TOP_DONT_USE_TEST)
	sed '0,/ BUFx2_ASAP7_75t_L + /s// HB1xp67_ASAP7_75t_L + /' $(GRADE_TOP)/orfs/results/asap7/rdr/base/6_final.def \
		> $(TOP_DONT_USE_TEST)/6_final.def
	! cmp -s $(GRADE_TOP)/orfs/results/asap7/rdr/base/6_final.def $(TOP_DONT_USE_TEST)/6_final.def
	if $(GRADE_MAKE) size-check-top TOP_RESULTS=$(abspath $(TOP_DONT_USE_TEST)) TOP_CHECKS=$(abspath $(TOP_DONT_USE_TEST))/checks \
		-o $(abspath $(TOP_DONT_USE_TEST))/6_final.gds > $(TOP_DONT_USE_TEST)/check.log 2>&1; \
		then echo "the top's size check passed a dont-use cell"; exit 1; fi
	grep "^size fail" $(TOP_DONT_USE_TEST)/check.log
	grep -q "^size fail: top: 1 cells of the top's dont-use masters" $(TOP_DONT_USE_TEST)/check.log

# excerpts of the release 1.3 sign-off runs and own checks for the
# repository, as make excerpts writes those of release 1.1
.PHONY: excerpts-1125
excerpts-1125:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_bank_1125 signoff/reports/rdr_1125
	$(EXCERPTS) summary --log $(GRADE_BANK)/signoff.log --level rdr_bank_1125 --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_1125/summary.txt
	$(EXCERPTS) summary --log $(GRADE_TOP)/signoff.log --level rdr_1125 --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_1125/summary.txt
	$(EXCERPTS) items --report $(GRADE_BANK_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_1125/timing_layout.txt
	$(EXCERPTS) items --report $(GRADE_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_1125/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.3.txt

# picture of the grade's routed top
.PHONY: image-1125
image-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) image-route-top

# the hub column of release 1.3's top, from which the top's spare cells are
# planned (flow/top/spare_plan.tcl)
.PHONY: hub-survey-1125
hub-survey-1125: $(ECO_SRC)/patched
	$(GRADE_MAKE) hub-survey-run

.PHONY: hub-survey-run
hub-survey-run: $(TOP_RESULTS)/6_final.gds
	@$(call handoff_newer,$(TOP_PARASITICS)/SS.spef,$(TOP_RESULTS)/6_final.odb)
	$(call top_run,$(TOP_FLOW)/spare_survey.tcl,spare_survey,SURVEY_SPEF=$(abspath $(TOP_PARASITICS))/SS.spef)
	grep "^survey" $(TOP_LOGS)/spare_survey.log
