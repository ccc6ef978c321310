include tools/tools.mk

BUILD := build
BANK := $(BUILD)/bank
STAMPS := $(BANK)/stamps
THREADS ?= 6

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.PHONY: all
all: place-bank

# sources, packages first
COMMON_RTL := rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv \
	$(filter-out rtl/common/rdr_pkg.sv rtl/common/rdr_hash_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
BANK_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
# the constraints of a build: release 1.1's, or a grade's (flow/grade.mk)
SDC_DIR ?= constraints
BANK_SDC := $(SDC_DIR)/rdr_bank.sdc
# settings that a grade adds to every step of the layout flow, and to the
# top's alone
FLOW_GRADE_SETTINGS ?=
FLOW_GRADE_TOP_SETTINGS ?=
FLOW_GRADE_BANK_SETTINGS ?=
# the scripts that those settings name, whose content the stamps hold: for
# both levels, for the bank's and for the top's alone
FLOW_GRADE_SCRIPTS ?=
FLOW_GRADE_BANK_SCRIPTS ?=
FLOW_GRADE_TOP_SCRIPTS ?=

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
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	SDC_FILE=$(abspath $(BANK_SDC)) $(FLOW_GRADE_SETTINGS) $(FLOW_GRADE_BANK_SETTINGS)
# run a script of our own in the flow's setting: $(call orfs_run,SCRIPT,LOG,SETTINGS)
orfs_run = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null
# timing, limits and cell summary of a stage: $(call report_stage,STAGE,REPORT)
report_stage = $(call orfs_run,$(BANK_FLOW)/report_stage.tcl,report_$(2),REPORT_STAGE=$(1)) \
	&& cp $(BANK_LOGS)/report_$(2).log $(BANK_REPORTS)/$(2).rpt

# floorplan and scan targets that flow/check_floorplan.tcl holds a placed bank to
CHECK_SETTINGS := \
	CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	UTILIZATION="45 56" HALO=1.08 PIN_EDGE=south PIN_LAYER=M5 \
	PIN_ORDER="inst_req_* inst_rsp_* perm_req_* perm_rsp_* upd_* {clk rst_n scan_*}" \
	MACRO_ORIENTATIONS="MY R0 MY R0" MACRO_STACK="fakeram_256x128 fakeram_256x64" \
	CHANNEL="18 22" TOP_LAYER=M6 CHAINS=4

FLOORPLAN_SCRIPTS := $(addprefix $(BANK_FLOW)/,pins.tcl scan_swap.tcl macro_place.tcl pdn.tcl)
$(STAMPS)/floorplan.md5: $(BANK_NETLIST) FORCE
	$(call stamp,$(BANK_NETLIST) $(BANK_SDC) $(BANK_FLOW)/config.mk $(FLOORPLAN_SCRIPTS) $(FLOW_GRADE_SCRIPTS) $(FLOW_GRADE_BANK_SCRIPTS),$(FLOW_DONT_USE) $(FLOW_GRADE_SETTINGS) $(FLOW_GRADE_BANK_SETTINGS))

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
	$(call stamp,$(STAMPS)/global_place.md5 $(BANK_FLOW)/release_regions.tcl $(BANK_FLOW)/place_repair.tcl $(BANK_FLOW)/report_stage.tcl,$(THREADS))

$(BANK_RESULTS)/3_place.odb: $(STAMPS)/place.md5 $(BANK_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		> $(BANK_REPORTS)/detail_place.log 2>&1 || { tail -30 $(BANK_REPORTS)/detail_place.log; exit 1; }
	$(call report_stage,3_place,place)
	RESULTS_DIR=$(BANK_RESULTS) STAGE=3_place DEF_FILE=$(BANK)/place.def \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_def.tcl > /dev/null
	$(CHECK_SETTINGS) LEGAL=1 CHECK_DEF=$(BANK)/place.def \
		$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl > $(BANK_REPORTS)/floorplan_check.log 2>&1 \
		|| { grep -E "^check fail|Error" $(BANK_REPORTS)/floorplan_check.log; exit 1; }
	@grep -A1 "^== summary" $(BANK_REPORTS)/place.rpt | tail -1

.PHONY: place-bank
place-bank: $(BANK_RESULTS)/3_place.odb

# clock tree, with the SRAM clocks, the chains stitched again by clock and the
# repair of setup and hold in the flow's hook after it
BANK_BACKEND := $(BANK_FLOW)/backend.mk
CTS_SCRIPTS := $(addprefix $(BANK_FLOW)/,cts_pre.tcl cts_post.tcl sram_clock.tcl scan_reorder.tcl)
$(STAMPS)/cts.md5: $(STAMPS)/place.md5 FORCE
	$(call stamp,$(STAMPS)/place.md5 $(BANK_BACKEND) $(CTS_SCRIPTS),$(THREADS))

$(BANK_RESULTS)/4_cts.odb: $(STAMPS)/cts.md5 $(BANK_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts > $(BANK_REPORTS)/cts.log 2>&1 || { tail -30 $(BANK_REPORTS)/cts.log; exit 1; }
	$(call report_stage,4_cts,cts)
	@grep -E "^(sram clock|after the tree)|CTS-0018|FLW-093" $(BANK_REPORTS)/cts.log
	@grep -A1 "^== summary" $(BANK_REPORTS)/cts.rpt | tail -1

.PHONY: cts-bank
cts-bank: $(BANK_RESULTS)/4_cts.odb

# global route, judged before the detailed route: no overflow of the tracks,
# and setup at the slow corner within GRT_SETUP_FLOOR ps. The router keeps a
# quarter of each layer in reserve for the detailed route and counts the
# edges that eat into it as well. Both counts are the last that it prints,
# after its incremental updates.
GRT_SETUP_FLOOR ?= -20
grt_overflow = awk '/^Total /{reserve = $$NF; tracks = 0} /end_incremental/{reserve = 0; tracks = 0} \
	/GRT-9010/{for (i = 1; i < NF; i++) if ($$i == "by") reserve = $$(i + 1); tracks = /all have free tracks/ ? 0 : reserve} \
	END{print tracks + 0, reserve + 0}' $(BANK_REPORTS)/grt.log

$(STAMPS)/grt.md5: $(STAMPS)/cts.md5 FORCE
	$(call stamp,$(STAMPS)/cts.md5 $(BANK_FLOW)/grt_post.tcl,$(THREADS))

$(BANK_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.md5 $(BANK_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt > $(BANK_REPORTS)/grt.log 2>&1 || { tail -30 $(BANK_REPORTS)/grt.log; exit 1; }
	$(call report_stage,5_1_grt,grt)
	@grep -E "^after global route|GRT-0018" $(BANK_REPORTS)/grt.log
	@$(grt_overflow) | awk '{print "global route overflow: " $$1 " tracks, " $$2 " into the reserve"}'
	@grep -A1 "^== summary" $(BANK_REPORTS)/grt.rpt | tail -1

.PHONY: grt-bank
grt-bank: $(BANK_RESULTS)/5_1_grt.odb

# detailed route, with fill placed ahead of it
$(STAMPS)/route.md5: $(STAMPS)/grt.md5 FORCE
	$(call stamp,$(STAMPS)/grt.md5 $(BANK_FLOW)/fill.tcl,$(THREADS))

$(BANK_RESULTS)/5_route.odb: $(STAMPS)/route.md5 $(BANK_RESULTS)/5_1_grt.odb
	@test $$($(grt_overflow) | cut -d" " -f1) -eq 0 || { echo "global route overflows"; exit 1; }
	@awk '/^after global route, slow:/{if ($$6 < $(GRT_SETUP_FLOOR)) {print "global route: setup " $$6 " ps"; exit 1}}' $(BANK_REPORTS)/grt.log
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BANK_REPORTS)/route.log 2>&1 \
		|| { tail -30 $(BANK_REPORTS)/route.log; exit 1; }
	@grep -E "Number of violations" $(BANK_REPORTS)/route.log | tail -1
	@grep -E "^Total wire length =" $(BANK_REPORTS)/route.log | tail -1

.PHONY: route-bank
route-bank: $(BANK_RESULTS)/5_route.odb

# extraction, the final database and DEF, and the GDS
BANK_FINAL := $(BANK)/final
$(STAMPS)/final.md5: $(STAMPS)/route.md5 FORCE
	$(call stamp,$(STAMPS)/route.md5 $(BANK_FLOW)/final_pre.tcl,)

$(BANK_FINAL)/rdr_bank.gds: $(STAMPS)/final.md5 $(BANK_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(BANK_REPORTS)/final.log 2>&1 \
		|| { tail -30 $(BANK_REPORTS)/final.log; exit 1; }
	$(ORFS) do-gds > $(BANK_REPORTS)/gds.log 2>&1 || { tail -30 $(BANK_REPORTS)/gds.log; exit 1; }
	$(call report_stage,6_final,final)
	mkdir -p $(BANK_FINAL)
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL)/rdr_bank.def
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL)/rdr_bank.v
	cp $(BANK_RESULTS)/6_final.gds $@
	@grep -A1 "^== summary" $(BANK_REPORTS)/final.rpt | tail -1

.PHONY: gds-bank final-bank
gds-bank final-bank: $(BANK_FINAL)/rdr_bank.gds

# timing and abstract views of the routed bank for the top, one session a
# corner, from the constraints without their driving cell. They are written
# beside the old ones and moved in at the end, as the top may be reading them.
BANK_VIEWS := $(BANK)/views
VIEW_CORNERS := slow typical fast
$(STAMPS)/views.md5: $(STAMPS)/route.md5 FORCE
	$(call stamp,$(STAMPS)/route.md5 $(BANK_SDC) $(BANK_FLOW)/write_views.tcl,$(VIEW_CORNERS))

$(BANK_VIEWS)/rdr_bank.lef: $(STAMPS)/views.md5 $(BANK_FINAL)/rdr_bank.gds
	rm -rf $(BANK_VIEWS).new
	mkdir -p $(BANK_VIEWS).new
	grep -v set_driving_cell $(BANK_SDC) > $(BANK_RESULTS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call orfs_run,$(BANK_FLOW)/write_views.tcl,views_$(corner),\
		CORNERS=$(corner) VIEWS_DIR=$(abspath $(BANK_VIEWS).new)) &&) true
	$(foreach corner,$(VIEW_CORNERS),test -s $(BANK_VIEWS).new/rdr_bank_$(corner).lib &&) test -s $(BANK_VIEWS).new/rdr_bank.lef
	rm -rf $(BANK_VIEWS)
	mv $(BANK_VIEWS).new $(BANK_VIEWS)
	ls -l $(BANK_VIEWS)

.PHONY: views-bank
views-bank: $(BANK_VIEWS)/rdr_bank.lef

# checks of our own on the routed bank, each corner in a session of its own:
# clock arrival at the port registers and the SRAMs, clock slew at every pin
# of the tree, and the cell count, utilization and SLVT share
BANK_CHECKS := $(BANK)/checks
SRAM_CLOCK_OFFSET := 25 55
SIZE_LIMITS := 20000 53 2 28
# cells of the flow's dont-use masters that the layout may have put in, and
# the clock gate that the tree's hook swaps the synthesized ones to
BANK_DONT_USE_ALLOWED ?= 0
# The release 1.1 bank holds 980 cells of the flow's dont-use masters, put in
# by the floorplan's and the detailed placement's repairs, which ran without
# the list (run record Dont-use cells). Its layouts stay as they were, and
# its checks allow those 980 (signoff/pending, dont-use-1.1).
RELEASE_11_BANK_DONT_USE := 980
CLOCK_GATE_CELL := $(shell awk '$$2 == "CLOCK_GATE_CELL" { print $$4 }' $(BANK_FLOW)/backend.mk)
check_run = $(ORFS) run RUN_SCRIPT=$(abspath $(BANK_FLOW)/$(1).tcl) RUN_LOG_NAME_STEM=$(1)_$(2) \
	CHECK_STAGE=$(3) CORNERS=$(2) SRAM_CLOCK_OFFSET="$(SRAM_CLOCK_OFFSET)" SIZE_LIMITS="$(SIZE_LIMITS)" \
	SIZE_DONT_USE="$(FLOW_DONT_USE)" SIZE_SYNTH_NETLIST=$(abspath $(BANK_NETLIST)) SIZE_DONT_USE_ALLOWED=$(BANK_DONT_USE_ALLOWED) \
	SIZE_DONT_USE_SWAPS="$(CLOCK_GATE_CELL) ICG*" \
	> $(BANK_CHECKS)/$(1)_$(2).log 2>&1
CHECK_STAGE ?= 6_final

# spare cells of a final layout against the level's plan, where it has one:
# $(call spare_check,PLAN,DEF,LEFS,DONT_USE,LOG)
SPARE_BANK_PLAN ?=
spare_check = SPARE_PLAN=$(abspath $(1)) SPARE_DEF=$(abspath $(2)) SPARE_LEFS="$(3)" SPARE_DONT_USE="$(4)" \
	SPARE_DONT_USE_SWAP=$(CLOCK_GATE_CELL) $(OPENROAD_EXE) -exit -no_init $(abspath flow/spare_check.tcl) > $(5) 2>&1
BANK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
BANK_SPARE_CHECK := $(if $(and $(SPARE_BANK_PLAN),$(filter 6_final,$(CHECK_STAGE))),1)
# the list of the bank's spares that a metal ECO took into use, if any
SPARE_BANK_USED ?=

.PHONY: check-bank
check-bank:
	rm -rf $(BANK_CHECKS)
	mkdir -p $(BANK_CHECKS)
	$(foreach corner,slow typical fast,$(call check_run,clock_skew,$(corner),$(CHECK_STAGE)) ;\
		$(call check_run,clock_slew,$(corner),$(CHECK_STAGE)) ;) \
	$(call check_run,size_check,slow,$(CHECK_STAGE)) ; \
	$(if $(BANK_SPARE_CHECK),SPARE_USED="$(SPARE_BANK_USED)" $(call spare_check,$(SPARE_BANK_PLAN),$(BANK_FINAL)/rdr_bank.def,$(BANK_LEFS),$(FLOW_DONT_USE),$(BANK_CHECKS)/spare.log),true)
	@grep -h -E "^(clock|size|spare) " $(BANK_CHECKS)/*.log
	@! grep -h -E "^(clock|size|spare) fail|^Error" $(BANK_CHECKS)/*.log
	@test $$(grep -h -E "^(clock skew|clock slew|size|spare): 0 failures" $(BANK_CHECKS)/*.log | wc -l) -eq $(if $(BANK_SPARE_CHECK),8,7)

# The spare-cell check must fail on a copy of a bank's DEF with one spare
# gate's input taken off its tie cell and left floating: the final DEF, or
# the placed DEF of the CI flow with SPARE_TEST_STAGE=placed.
SPARE_TEST ?= $(BANK)/spare_test
SPARE_TEST_DEF ?= $(BANK_FINAL)/rdr_bank.def
SPARE_TEST_STAGE ?= final
.PHONY: spare-check-bank-broken
spare-check-bank-broken:
	mkdir -p $(SPARE_TEST)
	sed '/^ *- spare_c00_low /s/ ( spare_c00_nand2x1_0 A )//' $(SPARE_TEST_DEF) > $(SPARE_TEST)/rdr_bank.def
	! cmp -s $(SPARE_TEST_DEF) $(SPARE_TEST)/rdr_bank.def
	SPARE_STAGE=$(SPARE_TEST_STAGE) $(call spare_check,$(SPARE_BANK_PLAN),$(SPARE_TEST_DEF),$(BANK_LEFS),$(FLOW_DONT_USE),$(SPARE_TEST)/good.log)
	grep -E "^spare (count|pins|flops|reach|near)" $(SPARE_TEST)/good.log
	grep -q "^spare: 0 failures" $(SPARE_TEST)/good.log
	SPARE_STAGE=$(SPARE_TEST_STAGE) $(call spare_check,$(SPARE_BANK_PLAN),$(SPARE_TEST)/rdr_bank.def,$(BANK_LEFS),$(FLOW_DONT_USE),$(SPARE_TEST)/spare.log)
	grep "^spare fail" $(SPARE_TEST)/spare.log
	grep -q "^spare fail: spare_c00_nand2x1_0/A is floating" $(SPARE_TEST)/spare.log

# each check must fail on a bad input: the placed bank, which has no tree,
# and the routed bank with every cell turned SLVT
.PHONY: test-check-bank
test-check-bank:
	rm -rf $(BANK_CHECKS)/bad
	if $(MAKE) --no-print-directory check-bank CHECK_STAGE=3_place BANK_CHECKS=$(BANK_CHECKS)/bad/placed > /dev/null 2>&1; \
		then echo "the checks passed a bank without a tree"; exit 1; fi
	grep -h "fail:" $(BANK_CHECKS)/bad/placed/*.log | sort | uniq | head -8
	$(call orfs_run,$(BANK_FLOW)/size_bad.tcl,size_bad,CHECK_STAGE=6_final BAD_STAGE=6_bad)
	if $(MAKE) --no-print-directory check-bank CHECK_STAGE=6_bad BANK_CHECKS=$(BANK_CHECKS)/bad/slvt > /dev/null 2>&1; \
		then echo "the checks passed an all-SLVT bank"; exit 1; fi
	grep -h "size fail:" $(BANK_CHECKS)/bad/slvt/size_check_slow.log
	rm -f $(BANK_RESULTS)/6_bad.odb

# sign-off of the routed bank, then the checks of our own
.PHONY: signoff-bank
signoff-bank: $(BANK_FINAL)/rdr_bank.gds
	signoff run signoff/rdr_bank.toml -j $(THREADS) > $(BANK)/signoff.log 2>&1; status=$$?; \
	cat $(BANK)/signoff.log; \
	$(MAKE) --no-print-directory check-bank || status=1; exit $$status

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

# picture of the routed bank
.PHONY: image-bank
image-bank: $(BANK_FINAL)/rdr_bank.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BANK_FINAL)/rdr_bank.def IMAGE_FILE=$(BANK_FINAL)/rdr_bank.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(BANK_FLOW)/save_image.tcl > /dev/null 2>&1
	ls -l $(BANK_FINAL)/rdr_bank.png

.PHONY: clean
clean:
	rm -rf $(BANK) $(BUILD)/top

-include flow/top/top.mk
-include flow/checks.mk
-include flow/power.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/spare.mk
-include flow/metal.mk
-include flow/gated.mk
-include flow/tall.mk
-include flow/crossing.mk
-include flow/tall_ci.mk
-include flow/tall_checks.mk
-include flow/gated/tests.mk
-include flow/gated/checks.mk
-include flow/gated/phase_tests.mk
-include flow/crossing/apb_tests.mk
-include flow/gated/power_tests.mk

# hand-off views of both levels: GDS, LEF, Liberty, netlists, the sign-off
# extraction's SPEF and the SDC by mode, with a note on reading them and a
# manifest of each file's checksum and source. The top's GDS is the flow's
# final one, with the bank's merged in (ADDITIONAL_GDS). The SPEF comes from
# the last whole sign-off run of each level, which must be newer than the
# level's GDS. A missing source fails.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_EXTRACTIONS := SS TT FF
BANK_PARASITICS := $(BUILD)/signoff/rdr_bank/parasitics
TOP_PARASITICS := $(BUILD)/signoff/rdr/parasitics
# $(call handoff_newer,FILE,LAYOUT): an extraction must be newer than its layout
handoff_newer = test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2)"; exit 1; }
# $(call handoff_view,VIEW,SOURCES), the sources joined in order
define handoff_view
	@for source in $(2); do test -s $$source || { echo "handoff: $(1) has no source $$source"; exit 1; }; done
	cat $(2) > $(HANDOFF).new/$(1)
	@echo "$$(md5sum < $(HANDOFF).new/$(1) | cut -c1-32)  $(1)  $(strip $(2))" >> $(HANDOFF).new/manifest.txt

endef

HANDOFF_SDC_DIR ?= constraints

.PHONY: handoff-1.1
handoff-1.1: views-bank views-top final-top
	@$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_newer,$(BANK_PARASITICS)/$(corner).spef,$(BANK_FINAL)/rdr_bank.gds) &&) true
	@$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_newer,$(TOP_PARASITICS)/$(corner).spef,$(TOP_RESULTS)/6_final.gds) &&) true
	rm -rf $(HANDOFF).new
	mkdir -p $(HANDOFF).new/rdr_bank $(HANDOFF).new/rdr
	@echo "md5  view  source" > $(HANDOFF).new/manifest.txt
	$(call handoff_view,rdr_bank/rdr_bank.gds,$(BANK_FINAL)/rdr_bank.gds)
	$(call handoff_view,rdr_bank/rdr_bank.lef,$(BANK_VIEWS)/rdr_bank.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,rdr_bank/rdr_bank_$(corner).lib,$(BANK_VIEWS)/rdr_bank_$(corner).lib))
	$(call handoff_view,rdr_bank/rdr_bank.v,$(BANK_FINAL)/rdr_bank.v)
	$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_view,rdr_bank/rdr_bank_$(corner).spef,$(BANK_PARASITICS)/$(corner).spef))
	$(call handoff_view,rdr_bank/rdr_bank.sdc,$(BANK_SDC))
	$(call handoff_view,rdr/rdr.gds,$(TOP_RESULTS)/6_final.gds)
	$(call handoff_view,rdr/rdr.lef,$(TOP_VIEWS)/rdr.lef)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,rdr/rdr_$(corner).lib,$(TOP_VIEWS)/rdr_$(corner).lib))
	$(call handoff_view,rdr/rdr.v,$(TOP_RESULTS)/6_final.v)
	$(call handoff_view,rdr/rdr_flat.v,$(BANK_FINAL)/rdr_bank.v $(TOP_RESULTS)/6_final.v)
	$(foreach corner,$(HANDOFF_EXTRACTIONS),$(call handoff_view,rdr/rdr_$(corner).spef,$(TOP_PARASITICS)/$(corner).spef))
	$(foreach mode,func shift,$(call handoff_view,rdr/rdr_$(mode).sdc,$(HANDOFF_SDC_DIR)/rdr_$(mode).sdc))
	flow/handoff_note.sh $(TOP_RESULTS)/6_final.v > $(HANDOFF).new/README.txt
	@echo "$$(md5sum < $(HANDOFF).new/README.txt | cut -c1-32)  README.txt  flow/handoff_note.sh $(TOP_RESULTS)/6_final.v" >> $(HANDOFF).new/manifest.txt
	@test $$(grep -c "^module " $(HANDOFF).new/rdr/rdr_flat.v) -eq 2 || { echo "handoff: rdr_flat.v must hold two modules"; exit 1; }
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)
	@cat $(HANDOFF)/manifest.txt

# excerpts of a whole sign-off run for the repository: each level's sign-off
# output and main items, and the own checks from the make output of the run
# (RELEASE_LOG), under a title line that names the run (RELEASE_TITLE)
EXCERPTS := python3 flow/excerpts.py
RELEASE_LOG ?=
RELEASE_TITLE ?=

.PHONY: excerpts
excerpts:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	$(EXCERPTS) summary --log $(BANK)/signoff.log --level rdr_bank --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank/summary.txt
	$(EXCERPTS) summary --log $(TOP)/signoff.log --level rdr --title "$(RELEASE_TITLE)" -o signoff/reports/rdr/summary.txt
	$(EXCERPTS) items --report $(BUILD)/signoff/rdr_bank/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank/timing_layout.txt
	$(EXCERPTS) items --report $(BUILD)/signoff/rdr/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks.txt

# release 1.1 alone: every level from the sources to GDS, its whole sign-off
# run, and the project's own checks
.PHONY: signoff-1.1
signoff-1.1: signoff-bank signoff-top check-bank scan-check-bank scan-check-top reset-x-check flat-timing-signoff \
	port-window check-views-top
signoff-1.1: BANK_DONT_USE_ALLOWED = $(RELEASE_11_BANK_DONT_USE)

# release 1.2: the layouts of release 1.1, the ECO on them, and the sign-off
# and own checks of the ECO layouts
.PHONY: signoff-1.2
signoff-1.2: signoff-eco

# release 1.3: the 1.125 GHz grade, laid out anew (flow/grade.mk)
.PHONY: signoff-1.3 handoff-1.3
signoff-1.3: signoff-1125
handoff-1.3: handoff-1125

# release 1.4: the grade laid out again with spare cells (flow/spare.mk)
.PHONY: signoff-1.4 handoff-1.4
signoff-1.4: signoff-spare
handoff-1.4: handoff-spare

# release 1.5: reason code 13 in the metal layers of release 1.4's bank
# (flow/metal.mk)
.PHONY: signoff-1.5 handoff-1.5
signoff-1.5: signoff-metal
handoff-1.5: handoff-metal

# release 1.6: gated SRAM clocks and stage registers, both levels laid out
# again (flow/gated.mk)
.PHONY: signoff handoff
signoff: signoff-1.8
handoff: handoff-1.8
