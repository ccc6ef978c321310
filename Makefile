include tools/tools.mk

BUILD := build
BANK := $(BUILD)/bank
STAMPS := $(BANK)/stamps
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.PHONY: all
all: place-bank

# sources, packages first
COMMON_RTL := rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv \
	$(filter-out rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
BANK_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC := constraints/rdr_bank.sdc

# slow corner libraries for synthesis, three Vt flavours, SRAMs last
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS := $(SLOW_CELL_LIBS) $(SRAM_LIBS)

# DFFHQx4 has no scan twin, so the flops must come out as DFFHQN; the
# platform's own list is replaced, so it is repeated here
SYNTH_DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
BANK_KEEP := rdr_phase_table rdr_entitle rdr_bank_update
BANK_PARAMETERS ?=

# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten only when they change, so a stage is redone by content.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
BANK_SYNTH := $(BANK)/synth
BANK_NETLIST := $(BANK_SYNTH)/rdr_bank.v

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BANK_KEEP) $(BANK_PARAMETERS))

$(BANK_NETLIST): $(STAMPS)/synth.md5
	rm -rf $(BANK_SYNTH)
	mkdir -p $(BANK_SYNTH)
	printf '%s\n' $(BANK_RTL) > $(BANK_SYNTH)/files.f
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP="$(BANK_KEEP)" \
	SYNTH_PARAMETERS="$(BANK_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_CMD) rdr_bank $(BANK_SYNTH)/files.f $(BANK_SDC) $(BANK_SYNTH) \
		> $(BANK_SYNTH)/synth.log 2>&1 || { tail -30 $(BANK_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BANK_SYNTH)/synth.log

.PHONY: synth-bank
synth-bank: $(BANK_NETLIST)

# layout, by the ORFS flow with the bank's own scripts
BANK_FLOW := flow/bank
BANK_WORK := $(BANK)/orfs
BANK_RESULTS := $(BANK_WORK)/results/asap7/rdr_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/rdr_bank/base
BANK_REPORTS := $(BANK)/reports
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(BANK_FLOW)/config.mk) WORK_HOME=$(BANK_WORK) \
	BANK_NETLIST=$(abspath $(BANK_NETLIST)) BANK_SDC=$(abspath $(BANK_SDC)) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
# run a script of our own in the flow's setting: $(call orfs_run,SCRIPT,LOG,SETTINGS)
orfs_run = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null

# floorplan and scan targets that flow/check_floorplan.tcl holds a placed bank to
CHECK_SETTINGS := \
	CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	UTILIZATION="45 56" HALO=1.08 PIN_EDGE=south PIN_LAYER=M5 \
	PIN_ORDER="inst_req_* inst_rsp_* perm_req_* perm_rsp_* upd_* {clk rst_n scan_*}" \
	MACRO_ORIENTATIONS="MY R0 MY R0" MACRO_STACK="fakeram_256x128 fakeram_256x64" \
	CHANNEL="18 22" TOP_LAYER=M6 CHAINS=4

FLOORPLAN_SCRIPTS := $(addprefix $(BANK_FLOW)/,pins.tcl scan_swap.tcl macro_place.tcl pdn.tcl)
$(STAMPS)/floorplan.md5: $(BANK_NETLIST) FORCE
	$(call stamp,$(BANK_NETLIST) $(BANK_SDC) $(BANK_FLOW)/config.mk $(FLOORPLAN_SCRIPTS),$(FLOW_DONT_USE))

$(BANK_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	rm -rf $(BANK_WORK) $(BANK_REPORTS)
	mkdir -p $(BANK_RESULTS) $(BANK_REPORTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(BANK_REPORTS)/floorplan.log 2>&1 || { tail -30 $(BANK_REPORTS)/floorplan.log; exit 1; }
	@grep -E "^(pins|scan swap|phase table|port band)" $(BANK_REPORTS)/floorplan.log

.PHONY: floorplan-bank
floorplan-bank: $(BANK_RESULTS)/2_floorplan.odb

$(STAMPS)/global_place.md5: $(STAMPS)/floorplan.md5 FORCE
	$(call stamp,$(STAMPS)/floorplan.md5 $(BANK_FLOW)/scan_stitch.tcl,$(THREADS))

$(BANK_RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.md5 $(BANK_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
		> $(BANK_REPORTS)/global_place.log 2>&1 || { tail -30 $(BANK_REPORTS)/global_place.log; exit 1; }
	@grep -E "^scan (chain|stitch)" $(BANK_REPORTS)/global_place.log

$(STAMPS)/place.md5: $(STAMPS)/global_place.md5 FORCE
	$(call stamp,$(STAMPS)/global_place.md5 $(BANK_FLOW)/place_repair.tcl $(BANK_FLOW)/report_place.tcl,$(THREADS))

$(BANK_RESULTS)/3_place.odb: $(STAMPS)/place.md5 $(BANK_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		> $(BANK_REPORTS)/detail_place.log 2>&1 || { tail -30 $(BANK_REPORTS)/detail_place.log; exit 1; }
	$(call orfs_run,$(BANK_FLOW)/report_place.tcl,report_place)
	cp $(BANK_LOGS)/report_place.log $(BANK_REPORTS)/place.rpt
	RESULTS_DIR=$(BANK_RESULTS) STAGE=3_place DEF_FILE=$(BANK)/place.def \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_def.tcl > /dev/null
	$(CHECK_SETTINGS) LEGAL=1 CHECK_DEF=$(BANK)/place.def \
		$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl > $(BANK_REPORTS)/floorplan_check.log 2>&1 \
		|| { grep -E "^check fail|Error" $(BANK_REPORTS)/floorplan_check.log; exit 1; }
	@grep -A1 "^== summary" $(BANK_REPORTS)/place.rpt | tail -1

.PHONY: place-bank
place-bank: $(BANK_RESULTS)/3_place.odb

# timing and abstract views of the placed bank, one session a corner, from
# the constraints without their driving cell
BANK_VIEWS := $(BANK)/views
$(STAMPS)/views.md5: $(STAMPS)/place.md5 FORCE
	$(call stamp,$(STAMPS)/place.md5 $(BANK_SDC) $(BANK_FLOW)/write_views.tcl,)

$(BANK_VIEWS)/rdr_bank.lef: $(STAMPS)/views.md5 $(BANK_RESULTS)/3_place.odb
	rm -rf $(BANK_VIEWS)
	mkdir -p $(BANK_VIEWS)
	grep -v set_driving_cell $(BANK_SDC) > $(BANK_RESULTS)/views.sdc
	$(call orfs_run,$(BANK_FLOW)/write_views.tcl,views_slow,CORNERS=slow VIEWS_DIR=$(abspath $(BANK_VIEWS)))
	$(call orfs_run,$(BANK_FLOW)/write_views.tcl,views_fast,CORNERS=fast VIEWS_DIR=$(abspath $(BANK_VIEWS)))
	test -s $(BANK_VIEWS)/rdr_bank_slow.lib && test -s $(BANK_VIEWS)/rdr_bank_fast.lib && test -s $@
	ls -l $(BANK_VIEWS)

.PHONY: views-bank
views-bank: $(BANK_VIEWS)/rdr_bank.lef

# CI: synthesis, floorplan and global placement, then the checks on the
# placed bank, which leave its DEF for the early sign-off run
BANK_CI := $(BANK)/ci

.PHONY: ci-bank
ci-bank: $(BANK_RESULTS)/3_3_place_gp.odb
	mkdir -p $(BANK_CI)
	$(call orfs_run,$(BANK_FLOW)/ci_checks.tcl,ci_checks,CHECK_STAGE=3_3_place_gp)
	cp $(BANK_LOGS)/ci_checks.log $(BANK_CI)/checks.log
	@! grep -E "STA-036[3-6]|STA-0471" $(BANK_CI)/checks.log || { echo "ci: a constraint matches nothing"; exit 1; }
	@grep "^ci fail" $(BANK_CI)/checks.log || true
	@grep -q "^ci: 0 failures" $(BANK_CI)/checks.log
	RESULTS_DIR=$(BANK_RESULTS) STAGE=3_3_place_gp DEF_FILE=$(BANK_CI)/placed.def \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_def.tcl > /dev/null
	$(CHECK_SETTINGS) CHECK_DEF=$(BANK_CI)/placed.def \
		$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl > $(BANK_CI)/floorplan.log 2>&1 \
		|| { grep -E "^check fail|Error" $(BANK_CI)/floorplan.log; exit 1; }
	@grep -E "^(utilization|column|chain|check_floorplan)" $(BANK_CI)/floorplan.log

# the floorplan check must fail on a bank with a column turned the wrong way
.PHONY: test-check-floorplan
test-check-floorplan: ci-bank
	GOOD_DEF=$(BANK_CI)/placed.def BAD_DEF=$(BANK_CI)/bad.def $(CHECK_SETTINGS) \
		$(OPENROAD_EXE) -exit -no_init tests/cases/floorplan_bad.tcl > $(BANK_CI)/bad.log 2>&1
	if $(CHECK_SETTINGS) CHECK_DEF=$(BANK_CI)/bad.def $(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl \
		> $(BANK_CI)/bad_check.log 2>&1; then echo "the check passed a bad floorplan"; exit 1; fi
	grep "^check fail" $(BANK_CI)/bad_check.log

# equivalence of the last netlist of the CI flow with the RTL, scan off
EQ_STAGE ?= 3_3_place_gp
BANK_EQ := $(BANK)/equivalence
.PHONY: equivalence-bank
equivalence-bank: $(BANK_RESULTS)/$(EQ_STAGE).odb
	rm -rf $(BANK_EQ)
	mkdir -p $(BANK_EQ)/netlist
	RESULTS_DIR=$(BANK_RESULTS) STAGE=$(EQ_STAGE) NETLIST_FILE=$(BANK_EQ)/netlist/rdr_bank.v \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_netlist.tcl > $(BANK_EQ)/netlist.log 2>&1
	EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) \
		$(EQUIV_CMD) rdr_bank $(BANK_SYNTH)/files.f $(BANK_EQ)/netlist/rdr_bank.v $(BANK_SYNTH)/stages $(BANK_EQ)

# picture of the placed bank
.PHONY: image-bank
image-bank: $(BANK_RESULTS)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BANK)/place.def IMAGE_FILE=$(BANK)/place.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(BANK_FLOW)/save_image.tcl > /dev/null 2>&1
	ls -l $(BANK)/place.png

.PHONY: clean
clean:
	rm -rf $(BANK) $(BUILD)/top

-include flow/top/top.mk
