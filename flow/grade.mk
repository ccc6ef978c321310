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

# The flow's floorplan and detailed placement steps set no dont-use list
# ahead of their repairs, which put 1,595 cells of listed masters into the
# release 1.1 bank (run record Dont-use cells). The grade sets the list in a
# hook before each of them. Releases 1.1 and 1.2 are built without it, so
# that their layouts stay as they were.
GRADE_FLOW_SETTINGS := PRE_FLOORPLAN_TCL=$(abspath flow/dont_use.tcl) PRE_DETAIL_PLACE_TCL=$(abspath flow/dont_use.tcl)

GRADE_SETTINGS := BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_SDC_DIR) \
	BANK_RTL="$(ECO_BANK_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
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
