TOP := $(BUILD)/top
TOP_STAMPS := $(TOP)/stamps
TOP_FLOW := flow/top
TOP_THREADS ?= $(THREADS)

TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/rdr_func.sdc
TOP_KEEP := rdr_spine_tap rdr_apb
# SLVT is held to what synthesis chose, under the level's share of 28%
TOP_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# the bank's placed views, one Liberty file for each corner
TOP_BANK_VIEWS ?= $(BANK)/views
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/rdr_bank.lef
TOP_BANK_SLOW := $(TOP_BANK_VIEWS)/rdr_bank_slow.lib
TOP_BANK_FAST := $(TOP_BANK_VIEWS)/rdr_bank_fast.lib

# synthesis, with the banks as macros from their slow view
TOP_SYNTH := $(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/rdr.v

$(TOP_STAMPS)/synth.md5: $(TOP_BANK_LEF) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_BANK_SLOW) tools/synth.tcl tools/tools.mk,$(SLOW_CELL_LIBS) $(SYNTH_DONT_USE) $(TOP_KEEP))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.md5
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH)/files.f
	@SYNTH_LIBS="$(SLOW_CELL_LIBS) $(abspath $(TOP_BANK_SLOW))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP="$(TOP_KEEP)" SYNTH_THREADS=$(TOP_THREADS) \
	$(SYNTH_CMD) rdr $(TOP_SYNTH)/files.f $(TOP_SDC) $(TOP_SYNTH) \
		> $(TOP_SYNTH)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(TOP_SYNTH)/synth.log

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# layout, by the ORFS flow with the top's own scripts
TOP_WORK := $(TOP)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/rdr/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/rdr/base
TOP_REPORTS := $(TOP)/reports
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(TOP_WORK) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
	BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW)) BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST)) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"
# run a script of our own in the flow's setting: $(call top_run,SCRIPT,LOG,SETTINGS)
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null

TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_FLOW)/,pins.tcl scan_swap.tcl place_banks.tcl regions.tcl pdn.tcl)
$(TOP_STAMPS)/floorplan.md5: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_FAST) $(TOP_FLOW)/config.mk $(TOP_FLOORPLAN_SCRIPTS),$(TOP_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.md5
	rm -rf $(TOP_WORK) $(TOP_REPORTS)
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP_REPORTS)/floorplan.log 2>&1 || { tail -30 $(TOP_REPORTS)/floorplan.log; exit 1; }
	@grep -E "FLW-09(05|12|22)" $(TOP_REPORTS)/floorplan.log

.PHONY: floorplan-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_STAMPS)/global_place.md5: $(TOP_STAMPS)/floorplan.md5 FORCE
	$(call stamp,$(TOP_STAMPS)/floorplan.md5 $(TOP_FLOW)/scan_stitch.tcl,$(TOP_THREADS))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global_place.md5 $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
		> $(TOP_REPORTS)/global_place.log 2>&1 || { tail -30 $(TOP_REPORTS)/global_place.log; exit 1; }
	@grep -E "FLW-0935" $(TOP_REPORTS)/global_place.log

$(TOP_STAMPS)/place.md5: $(TOP_STAMPS)/global_place.md5 FORCE
	$(call stamp,$(TOP_STAMPS)/global_place.md5 $(TOP_FLOW)/release_regions.tcl $(TOP_FLOW)/place_repair.tcl tools/top_repair.tcl $(TOP_FLOW)/report_place.tcl,$(TOP_THREADS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.md5 $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		> $(TOP_REPORTS)/detail_place.log 2>&1 || { tail -30 $(TOP_REPORTS)/detail_place.log; exit 1; }
	$(call top_run,$(TOP_FLOW)/report_place.tcl,report_place,DEF_FILE=$(abspath $(TOP)/place.def))
	cp $(TOP_LOGS)/report_place.log $(TOP_REPORTS)/place.rpt
	@grep -A1 "^== summary" $(TOP_REPORTS)/place.rpt | tail -1

.PHONY: place-top
place-top: $(TOP_RESULTS)/3_place.odb

# each bus leg at each bank position against its planned share of the period
.PHONY: spine-report
spine-report: $(TOP_RESULTS)/3_place.odb
	$(call top_run,$(TOP_FLOW)/spine_report.tcl,spine_report,SPINE_REPORT=$(abspath $(TOP_REPORTS)/spine.txt))
	cat $(TOP_REPORTS)/spine.txt

# picture of the placed top
TOP_PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_BANK_LEF)
.PHONY: image-top
image-top: $(TOP_RESULTS)/3_place.odb
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP)/place.def PICTURE_FILE=$(abspath $(TOP)/place.png) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1
	ls -l $(TOP)/place*.png
