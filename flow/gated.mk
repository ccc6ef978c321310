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
GATED_BANK_SETTINGS := PRE_CTS_TCL=$(abspath flow/gated/cts_pre.tcl) POST_CTS_TCL=$(abspath flow/gated/cts_post.tcl) \
	SRAM_CLOCK_PLACEHOLDER_COUNT=4
GATED_TOP_SETTINGS :=
GATED_BANK_SCRIPTS := flow/gated/cts_pre.tcl flow/gated/cts_post.tcl flow/gated/sram_clock.tcl

GATED_SETTINGS := BUILD=$(GATED) SDC_DIR=$(GATED_SDC_DIR) \
	BANK_RTL="$(GATED_BANK_RTL)" TOP_RTL="$(GATED_TOP_RTL)" \
	FLOW_GRADE_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOW_GRADE_BANK_SETTINGS="$(SPARE_BANK_SETTINGS) $(GATED_BANK_SETTINGS)" \
	FLOW_GRADE_TOP_SETTINGS="$(GRADE_TOP_SETTINGS) $(SPARE_TOP_SETTINGS) $(GATED_TOP_SETTINGS)" FLOW_GRADE_SCRIPTS="$(SPARE_SCRIPTS)" \
	FLOW_GRADE_BANK_SCRIPTS="$(SPARE_BANK_SCRIPTS) $(GATED_BANK_SCRIPTS)" FLOW_GRADE_TOP_SCRIPTS="$(SPARE_TOP_SCRIPTS)" \
	SPARE_BANK_PLAN=flow/bank/spare_plan.tcl SPARE_TOP_PLAN=flow/top/spare_plan.tcl \
	THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
	TOP_SIGNOFF=$(GATED_TOP_SIGNOFF) BANK_PARASITICS=$(GATED_BANK_SIGNOFF)/parasitics \
	TOP_PARASITICS=$(GATED_TOP_SIGNOFF)/parasitics HANDOFF_SDC_DIR=$(GATED_SDC_DIR)
GATED_MAKE := $(MAKE) --no-print-directory $(GATED_SETTINGS)

# any target of the flow in release 1.6's build: make gated-TARGET
gated-%: $(GATED_SRC)/patched
	$(GATED_MAKE) $*
