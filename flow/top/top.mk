TOP := $(BUILD)/top
TOP_STAMPS := $(TOP)/stamps
TOP_FLOW := flow/top
# the layout's configuration and the channel check; the tall outline gives
# its own (flow/tall.mk)
TOP_CONFIG ?= $(TOP_FLOW)/config.mk
TOP_CHANNEL_CHECK ?= $(TOP_FLOW)/channels.tcl
TOP_THREADS ?= 4
# the sign-off run's own parallel jobs, which leave the layout as it is
TOP_SIGNOFF_THREADS ?= 8

TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(SDC_DIR)/rdr_func.sdc
TOP_KEEP := rdr_spine_tap rdr_apb
# SLVT is held to what synthesis chose, under the level's share of 28%.
# Buffers and inverters are LVT: the clock tree is then about 130 ps shorter
# at the slow corner, which the derates scale, and hold buffers slow down
# less from the fast corner to the slow one.
TOP_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL *BUF*_ASAP7_75t_R *INV*_ASAP7_75t_R

# the bank's placed views, one Liberty file for each corner
TOP_BANK_VIEWS ?= $(BANK)/views
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/rdr_bank.lef
TOP_BANK_SLOW := $(TOP_BANK_VIEWS)/rdr_bank_slow.lib
TOP_BANK_FAST := $(TOP_BANK_VIEWS)/rdr_bank_fast.lib
TOP_BANK_TYPICAL := $(TOP_BANK_VIEWS)/rdr_bank_typical.lib
TOP_BANK_GDS ?= $(BANK)/final/rdr_bank.gds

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
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
	BANK_SLOW_LIB=$(abspath $(TOP_BANK_SLOW)) BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST)) \
	BANK_TYPICAL_LIB=$(abspath $(TOP_BANK_TYPICAL)) BANK_GDS=$(abspath $(TOP_BANK_GDS)) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SDC_FILE=$(abspath $(TOP_SDC)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) $(FLOW_GRADE_SETTINGS) $(FLOW_GRADE_TOP_SETTINGS)
# run a script of our own in the flow's setting: $(call top_run,SCRIPT,LOG,SETTINGS)
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null

TOP_FLOORPLAN_SCRIPTS := $(addprefix $(TOP_FLOW)/,pins.tcl scan_swap.tcl place_banks.tcl regions.tcl pdn.tcl) tools/top_ports.tcl
$(TOP_STAMPS)/floorplan.md5: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_FAST) $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS) $(FLOW_GRADE_SCRIPTS) $(FLOW_GRADE_TOP_SCRIPTS),$(TOP_DONT_USE) $(FLOW_GRADE_SETTINGS) $(FLOW_GRADE_TOP_SETTINGS))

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
	$(call stamp,$(TOP_STAMPS)/global_place.md5 $(TOP_FLOW)/release_regions.tcl $(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/spine_repair.tcl tools/top_repair.tcl $(TOP_FLOW)/report_place.tcl,$(TOP_THREADS))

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
	$(call top_run,$(TOP_FLOW)/spine_report.tcl,spine_report,SPINE_STAGE=3_place SPINE_REPORT=$(abspath $(TOP_REPORTS)/spine.txt))
	cat $(TOP_REPORTS)/spine.txt

# picture of the placed top
TOP_PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_BANK_LEF)
.PHONY: image-top
image-top: $(TOP_RESULTS)/3_place.odb
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP)/place.def PICTURE_FILE=$(abspath $(TOP)/place.png) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1
	ls -l $(TOP)/place*.png

# report of a stage after placement: $(call top_report,STAGE,NAME)
define top_report
	$(call top_run,$(TOP_FLOW)/report_stage.tcl,report_$(2),REPORT_STAGE=$(1))
	cp $(TOP_LOGS)/report_$(2).log $(TOP_REPORTS)/$(2).rpt
	@grep -A1 "^== summary" $(TOP_REPORTS)/$(2).rpt | tail -1
endef

# clock tree
$(TOP_STAMPS)/cts.md5: $(TOP_STAMPS)/place.md5 FORCE
	$(call stamp,$(TOP_STAMPS)/place.md5 $(TOP_FLOW)/backend.mk $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/cts_post.tcl $(TOP_FLOW)/scan_reorder.tcl $(TOP_FLOW)/spine_repair.tcl tools/top_cts.tcl $(TOP_BANK_SLOW) $(TOP_BANK_FAST),$(TOP_THREADS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.md5 $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-4_1_cts do-4_cts > $(TOP_REPORTS)/cts.log 2>&1 || { tail -30 $(TOP_REPORTS)/cts.log; exit 1; }
	@grep -E "CTS-0901|^(tree built|after the tree)" $(TOP_REPORTS)/cts.log
	$(call top_report,4_cts,cts)

.PHONY: cts-top
cts-top: $(TOP_RESULTS)/4_cts.odb

# global route, judged before the detailed route
$(TOP_STAMPS)/grt.md5: $(TOP_STAMPS)/cts.md5 FORCE
	$(call stamp,$(TOP_STAMPS)/cts.md5 $(TOP_FLOW)/grt_pre.tcl $(TOP_FLOW)/grt_post.tcl $(TOP_FLOW)/spine_nets.tcl tools/top_route.tcl,)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.md5 $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt > $(TOP_REPORTS)/global_route.log 2>&1 || { tail -30 $(TOP_REPORTS)/global_route.log; exit 1; }
	@grep -E "^(Total|after global route)|GRT-0(096|018)" $(TOP_REPORTS)/global_route.log | tail -8
	$(call top_report,5_1_grt,global_route)

.PHONY: grt-top
grt-top: $(TOP_RESULTS)/5_1_grt.odb

# detailed route, fill first
$(TOP_STAMPS)/route.md5: $(TOP_STAMPS)/grt.md5 FORCE
	$(call stamp,$(TOP_STAMPS)/grt.md5 $(TOP_FLOW)/fill.tcl,)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.md5 $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		> $(TOP_REPORTS)/detail_route.log 2>&1 || { tail -30 $(TOP_REPORTS)/detail_route.log; exit 1; }
	@grep -E "DRT-0199|violations" $(TOP_REPORTS)/detail_route.log | tail -3

.PHONY: route-top
route-top: $(TOP_RESULTS)/5_route.odb

# final layout, its SPEF and the GDS with the bank's merged in
$(TOP_STAMPS)/final.md5: $(TOP_STAMPS)/route.md5 FORCE
	$(call stamp,$(TOP_STAMPS)/route.md5 $(TOP_FLOW)/final_pre.tcl $(TOP_BANK_GDS),)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.md5 $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
		> $(TOP_REPORTS)/final.log 2>&1 || { tail -30 $(TOP_REPORTS)/final.log; exit 1; }
	$(TOP_ORFS) do-gds > $(TOP_REPORTS)/gds.log 2>&1 || { tail -30 $(TOP_REPORTS)/gds.log; exit 1; }
	$(call top_report,6_final,final)
	ls -l $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds

.PHONY: final-top
final-top: $(TOP_RESULTS)/6_final.gds

# timing and abstract views of the routed top, one session a corner, with
# the bank's view of the same corner, from the constraints without their
# driving cell and from the extraction of the top's sign-off run on the same
# layout, which make signoff runs ahead of the views. The views are written
# beside the old ones and moved in at the end.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_CORNERS := slow typical fast
# The view gives the input driver the clock port's whole pin capacitance as
# one load, where the routed port net shields part of it behind its
# resistance, so the view clocks its registers late and reads input setup
# optimistic. The lumped load can make the view late by no more than the port
# net's own delay. The input setup tables of each port group are therefore
# moved up by the Elmore delay from its clock port to the farthest load pin,
# on the sign-off extraction of the view's corner with that corner's pin
# capacitances, and the views are not written when it can't be computed.
TOP_VIEW_GUARDS := hdr_*:clk apb_*:pclk
TOP_SIGNOFF := $(BUILD)/signoff/rdr
TOP_SIGNOFF_CORNER_slow := SS
TOP_SIGNOFF_CORNER_typical := TT
TOP_SIGNOFF_CORNER_fast := FF
top_signoff_spef = $(TOP_SIGNOFF)/parasitics/$(TOP_SIGNOFF_CORNER_$(1)).spef
top_signoff_timing = $(TOP_SIGNOFF)/timing/func/$(TOP_SIGNOFF_CORNER_$(1))/sta.tsv
top_signoff_constraints = $(TOP_SIGNOFF)/timing/func/$(TOP_SIGNOFF_CORNER_$(1))/effective.sdc
TOP_SIGNOFF_SPEFS := $(foreach corner,$(TOP_VIEW_CORNERS),$(call top_signoff_spef,$(corner)))

# The sign-off run's report records the checksum of each of its inputs. Its
# extraction is taken only where the DEF that it records is the final one
# here, and this is checked on every call, also when the views are current.
define top_signoff_owned
	@for spef in $(TOP_SIGNOFF_SPEFS); do \
		test -s $$spef || { echo "views: no sign-off extraction $$spef; run make signoff-top first"; exit 1; }; \
	done
	@test -s $(TOP_SIGNOFF)/report.json || { echo "views: no sign-off report $(TOP_SIGNOFF)/report.json"; exit 1; }
	@recorded=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
		$(TOP_SIGNOFF)/report.json $(TOP_RESULTS)/6_final.def) \
		&& test "$$recorded" = "$$(sha256sum < $(TOP_RESULTS)/6_final.def | cut -d' ' -f1)" \
		|| { echo "views: the sign-off run in $(TOP_SIGNOFF) was not made on the current $(TOP_RESULTS)/6_final.def"; exit 1; }
endef

$(TOP_STAMPS)/views.md5: $(TOP_STAMPS)/final.md5 FORCE
	$(top_signoff_owned)
	$(call stamp,$(TOP_STAMPS)/final.md5 $(TOP_SIGNOFF_SPEFS) $(TOP_SDC) $(TOP_BANK_SLOW) $(TOP_BANK_TYPICAL) $(TOP_BANK_FAST) $(TOP_FLOW)/write_views.tcl $(TOP_FLOW)/scale_arc.py $(TOP_FLOW)/port_net_delay.py,$(TOP_VIEW_CORNERS) $(TOP_VIEW_GUARDS))

$(TOP_VIEWS)/rdr.lef: $(TOP_STAMPS)/views.md5 $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_VIEWS).new
	mkdir -p $(TOP_VIEWS).new
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS).new/views.sdc
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_run,$(TOP_FLOW)/write_views.tcl,views_$(corner),\
		CORNERS=$(corner) VIEWS_SDC=$(abspath $(TOP_VIEWS).new/views.sdc) VIEWS_SPEF=$(abspath $(call top_signoff_spef,$(corner))) \
		VIEWS_DIR=$(abspath $(TOP_VIEWS).new)) &&) true
	@! grep -H -E "^(Error|\[ERROR)" $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_LOGS)/views_$(corner).log)
	$(foreach corner,$(TOP_VIEW_CORNERS),test -s $(TOP_VIEWS).new/rdr_$(corner).lib &&) test -s $(TOP_VIEWS).new/rdr.lef
	@$(foreach corner,$(TOP_VIEW_CORNERS),$(foreach ports,$(TOP_VIEW_GUARDS),\
		guard=$$(python3 $(TOP_FLOW)/port_net_delay.py --spef $(call top_signoff_spef,$(corner)) \
			--port $(word 2,$(subst :, ,$(ports))) $(addprefix --liberty ,$(TOP_VIEW_LOAD_LIBS_$(corner)))) \
		&& echo "$(corner) $(subst :, ,$(ports)) $$guard" >> $(TOP_VIEWS).new/setup_guard.txt \
		&& python3 $(TOP_FLOW)/scale_arc.py --pin "$(word 1,$(subst :, ,$(ports)))" --related $(word 2,$(subst :, ,$(ports))) \
			--type setup_rising --offset $$guard $(TOP_VIEWS).new/rdr_$(corner).lib $(TOP_VIEWS).new/rdr_$(corner).lib &&)) true
	rm -rf $(TOP_VIEWS)
	mv $(TOP_VIEWS).new $(TOP_VIEWS)
	ls -l $(TOP_VIEWS)

.PHONY: views-top
views-top: $(TOP_VIEWS)/rdr.lef

# read-back of the views at the slow and the fast corner, each held to the
# top's sign-off figures. The layout side times the routed top on the
# sign-off extraction with the constraints as the sign-off run read them,
# and compares its figures with that run's timing facts. The view side
# times the view in a wrapper with the same driving cell and load, but
# without the case analysis on the banks' pins, which the wrapper lacks and
# which the view has taken in. The tolerance and the rule at the outputs
# are argued in the run record Top views against sign-off.
TOP_VIEW_INPUT ?= $(TOP_VIEWS)
TOP_VIEW_CHECK ?= $(TOP)/views_check
TOP_VIEW_PREREQUISITE ?= $(TOP_VIEWS)/rdr.lef
TOP_VIEW_CHECK_CORNERS := slow fast
TOP_VIEW_TOLERANCE := 2
# the layout session and sign-off's own timing run use the same extraction
# and constraints, but not the same build of the timer. On release 1.6's
# top the two differed by 0.04 to 0.09 ps at the hdr inputs' endpoints and
# by 0.2 to 0.6 ps at most apb inputs' endpoints, whose data arrive about
# 5.2 ns after the clock edge (run record Release 1.6): the comparison
# allows 0.25 ps and 1e-4 of the worst path's data arrival.
TOP_VIEW_REPORT_TOLERANCE := 0.25
TOP_VIEW_REPORT_RELATIVE := 1e-4
# cell libraries of the ports' driving cell
TOP_VIEW_CELL_LIBS_slow := $(SLOW_CELL_LIBS)
TOP_VIEW_CELL_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TOP_VIEW_CELL_LIBS_typical := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
# libraries of the clock ports' loads
TOP_VIEW_LOAD_LIBS_slow := $(TOP_VIEW_CELL_LIBS_slow) $(TOP_BANK_SLOW)
TOP_VIEW_LOAD_LIBS_typical := $(TOP_VIEW_CELL_LIBS_typical) $(TOP_BANK_TYPICAL)
TOP_VIEW_LOAD_LIBS_fast := $(TOP_VIEW_CELL_LIBS_fast) $(TOP_BANK_FAST)
TOP_VIEW_FACTS_slow ?= $(call top_signoff_timing,slow)
TOP_VIEW_FACTS_typical ?= $(call top_signoff_timing,typical)
TOP_VIEW_FACTS_fast ?= $(call top_signoff_timing,fast)
# $(call top_view_check,CORNER)
define top_view_check
	$(call top_run,$(TOP_FLOW)/check_views.tcl,view_layout_$(1),CORNERS=$(1) VIEW_SIDE=layout \
		VIEW_SDC=$(abspath $(call top_signoff_constraints,$(1))) VIEW_SPEF=$(abspath $(call top_signoff_spef,$(1))) \
		VIEW_SIGNOFF_TIMING=$(abspath $(TOP_VIEW_FACTS_$(1))) VIEW_REPORT_TOLERANCE=$(TOP_VIEW_REPORT_TOLERANCE) VIEW_REPORT_RELATIVE=$(TOP_VIEW_REPORT_RELATIVE) \
		VIEW_REFERENCE=$(abspath $(TOP_VIEW_CHECK)/layout_$(1).tcl))
	cp $(TOP_LOGS)/view_layout_$(1).log $(TOP_VIEW_CHECK)/layout_$(1).log
	CORNERS=$(1) VIEW_SIDE=view VIEW_LIB=$(TOP_VIEW_INPUT)/rdr_$(1).lib VIEW_SDC=$(TOP_VIEW_CHECK)/view.sdc \
		VIEW_CELL_LIBS="$(TOP_VIEW_CELL_LIBS_$(1))" VIEW_REFERENCE=$(TOP_VIEW_CHECK)/layout_$(1).tcl \
		VIEW_WRAPPER=$(TOP_VIEW_CHECK)/wrapper_$(1).v VIEW_TOLERANCE=$(TOP_VIEW_TOLERANCE) \
		$(OPENROAD_EXE) -exit -no_init -threads 1 $(TOP_FLOW)/check_views.tcl \
		> $(TOP_VIEW_CHECK)/view_$(1).log 2>&1 || echo "view fail: $(1): the view session stopped" >> $(TOP_VIEW_CHECK)/view_$(1).log

endef

.PHONY: check-views-top
check-views-top: $(TOP_VIEW_PREREQUISITE)
	$(top_signoff_owned)
	@for facts in $(foreach corner,$(TOP_VIEW_CHECK_CORNERS),$(TOP_VIEW_FACTS_$(corner)) $(call top_signoff_constraints,$(corner))); do \
		test -s $$facts || { echo "views: no sign-off timing $$facts"; exit 1; }; \
	done
	rm -rf $(TOP_VIEW_CHECK)
	mkdir -p $(TOP_VIEW_CHECK)
	grep -v "get_pins u_bank_" $(TOP_SDC) > $(TOP_VIEW_CHECK)/view.sdc
	$(foreach corner,$(TOP_VIEW_CHECK_CORNERS),$(call top_view_check,$(corner)))
	@grep -h -E "^(reference|layout|view) " $(TOP_VIEW_CHECK)/layout_*.log $(TOP_VIEW_CHECK)/view_*.log
	@grep -h -E "^([a-z]+ ports|(hdr|verdict|apb) (in|out)put (setup|hold)) " $(TOP_VIEW_CHECK)/view_*.log
	@! grep -h -E "^(view fail|Error|\[ERROR)" $(TOP_VIEW_CHECK)/layout_*.log $(TOP_VIEW_CHECK)/view_*.log
	@test $$(grep -h -E "^view check [a-z]+: 0 failures" $(TOP_VIEW_CHECK)/view_*.log | wc -l) -eq $(words $(TOP_VIEW_CHECK_CORNERS))

# the read-back must fail on a slow view with the clock-to-output arcs of
# every verdict_* output 1% slower, which makes it pessimistic, and on a
# fast view with the hold arcs of every hdr_* input 1% smaller, which makes
# it optimistic; and the layout side must fail when it is given the fast
# corner's sign-off timing at the slow corner
.PHONY: test-check-views-top
test-check-views-top: $(TOP_VIEWS)/rdr.lef
	rm -rf $(TOP)/views_bad
	mkdir -p $(TOP)/views_bad
	python3 $(TOP_FLOW)/scale_arc.py --pin "verdict_*" --related clk --type rising_edge --factor 1.01 \
		$(TOP_VIEWS)/rdr_slow.lib $(TOP)/views_bad/rdr_slow.lib
	python3 $(TOP_FLOW)/scale_arc.py --pin "hdr_*" --related clk --type hold_rising --factor 0.99 \
		$(TOP_VIEWS)/rdr_fast.lib $(TOP)/views_bad/rdr_fast.lib
	if $(MAKE) --no-print-directory check-views-top TOP_VIEW_INPUT=$(TOP)/views_bad \
		TOP_VIEW_CHECK=$(TOP)/views_bad/check TOP_VIEW_PREREQUISITE= > $(TOP)/views_bad/check.log 2>&1; \
		then echo "the read-back passed views with scaled arcs"; exit 1; fi
	grep -h "^view fail" $(TOP)/views_bad/check/view_*.log
	@grep -q "^view fail: slow verdict output setup: .* pessimistic" $(TOP)/views_bad/check/view_slow.log
	@grep -q "^view fail: fast hdr input hold: .* optimistic" $(TOP)/views_bad/check/view_fast.log
	if $(MAKE) --no-print-directory check-views-top TOP_VIEW_FACTS_slow=$(call top_signoff_timing,fast) \
		TOP_VIEW_CHECK=$(TOP)/views_bad/facts TOP_VIEW_PREREQUISITE= > $(TOP)/views_bad/facts.log 2>&1; \
		then echo "the read-back passed with another corner's sign-off timing"; exit 1; fi
	grep -h "^view fail: slow .* sign-off's report" $(TOP)/views_bad/facts/layout_slow.log

# the views' setup guard on a small extraction whose Elmore delay from clk
# to its farthest load is 1.519 ps by hand, and its derivation failing on a
# copy without the clk net, with a line that it can't parse, with a load that
# no resistance reaches, and without the load cell's library
TOP_GUARD_TEST := $(TOP)/views_guard_test
TOP_GUARD_CASE := tests/cases/port_net.spef
TOP_GUARD_DELAY := python3 $(TOP_FLOW)/port_net_delay.py --port clk
# $(call top_guard_fails,CASE,LIBRARIES,MESSAGE)
define top_guard_fails
	@if $(TOP_GUARD_DELAY) --spef $(TOP_GUARD_TEST)/$(1).spef $(addprefix --liberty ,$(2)) > $(TOP_GUARD_TEST)/$(1).log 2>&1; \
		then echo "the guard was derived from $(1).spef"; exit 1; fi
	grep "$(3)" $(TOP_GUARD_TEST)/$(1).log

endef

.PHONY: test-views-guard
test-views-guard:
	rm -rf $(TOP_GUARD_TEST)
	mkdir -p $(TOP_GUARD_TEST)
	@test "$$($(TOP_GUARD_DELAY) --spef $(TOP_GUARD_CASE) $(addprefix --liberty ,$(TOP_VIEW_CELL_LIBS_slow)))" = 1.5191
	cp $(TOP_GUARD_CASE) $(TOP_GUARD_TEST)/library.spef
	sed '/^\*D_NET \*1 /,/^\*END/d' $(TOP_GUARD_CASE) > $(TOP_GUARD_TEST)/no_net.spef
	sed 's/^3 \*1:2 \*3:A 50$$/3 *1:2 *3:A/' $(TOP_GUARD_CASE) > $(TOP_GUARD_TEST)/unparsed.spef
	sed '/^4 \*1:1 \*4:A 300$$/d' $(TOP_GUARD_CASE) > $(TOP_GUARD_TEST)/open_load.spef
	$(foreach case,no_net unparsed open_load,! cmp -s $(TOP_GUARD_CASE) $(TOP_GUARD_TEST)/$(case).spef &&) true
	$(call top_guard_fails,no_net,$(TOP_VIEW_CELL_LIBS_slow),has no net on port clk)
	$(call top_guard_fails,unparsed,$(TOP_VIEW_CELL_LIBS_slow),unparsed line in net clk)
	$(call top_guard_fails,open_load,$(TOP_VIEW_CELL_LIBS_slow),load spare_buffer:A has no resistance)
	$(call top_guard_fails,library,$(filter-out %INVBUF_LVT_SS_nldm_220122.lib.gz,$(TOP_VIEW_CELL_LIBS_slow)),holds cell BUFx24_ASAP7_75t_L)

# the top's netlist of a stage proved equal to its RTL by the project's
# equivalence checker, scan off, the banks compared at their pins through
# their slow view, and both clocks listed
TOP_EQ := $(TOP)/equivalence
TOP_EQ_STAGE ?= 6_final
.PHONY: equivalence-top
equivalence-top: $(TOP_RESULTS)/$(TOP_EQ_STAGE).odb
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/netlist
	RESULTS_DIR=$(TOP_RESULTS) STAGE=$(TOP_EQ_STAGE) NETLIST_FILE=$(TOP_EQ)/netlist/rdr.v \
		$(OPENROAD_EXE) -exit -no_init $(TOP_FLOW)/write_eq_netlist.tcl > $(TOP_EQ)/netlist.log 2>&1
	EQUIV_LIBS="$(SLOW_CELL_LIBS) $(abspath $(TOP_BANK_SLOW))" EQUIV_THREADS=$(TOP_THREADS) EQUIV_CLOCKS="clk pclk" \
		$(EQUIV_CMD) rdr $(TOP_SYNTH)/files.f $(TOP_EQ)/netlist/rdr.v $(TOP_SYNTH)/stages $(TOP_EQ)

# own checks on a stage, each corner and mode loaded alone
CHECK_STAGE ?= 6_final
TOP_CHECKS := $(TOP)/checks
TOP_MODES := func shift
TOP_CHECK_CORNERS := slow fast typical
# $(call top_check,SCRIPT,NAME,CORNER,MODE)
define top_check
	$(call top_run,$(TOP_FLOW)/$(1).tcl,$(2)_$(3)_$(4),CORNERS=$(3) CHECK_MODE=$(4) CHECK_STAGE=$(CHECK_STAGE) \
		CHECK_SDC=$(abspath $(SDC_DIR)/rdr_$(4).sdc))
	cp $(TOP_LOGS)/$(2)_$(3)_$(4).log $(TOP_CHECKS)/$(2)_$(3)_$(4).log

endef

.PHONY: clock-check-top
clock-check-top: $(TOP_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p $(TOP_CHECKS)
	$(foreach corner,$(TOP_CHECK_CORNERS),$(foreach mode,$(TOP_MODES),\
		$(call top_check,clock_skew,skew,$(corner),$(mode))$(call top_check,clock_slew,slew,$(corner),$(mode))))
	@grep -h -E "^clock (insertion|position|slew [a-z]+ [a-z]+:)" $(TOP_CHECKS)/skew_*.log $(TOP_CHECKS)/slew_*.log
	@! grep -h "^clock fail" $(TOP_CHECKS)/skew_*.log $(TOP_CHECKS)/slew_*.log

# each bus leg at each position on the routed top, with extracted wires,
# and the share of its wire on its planned layers
.PHONY: spine-check-top
spine-check-top: $(TOP_RESULTS)/$(CHECK_STAGE).odb
	mkdir -p $(TOP_CHECKS)
	$(call top_run,$(TOP_FLOW)/spine_report.tcl,spine_$(CHECK_STAGE),SPINE_STAGE=$(CHECK_STAGE) \
		SPINE_REPORT=$(abspath $(TOP_CHECKS)/spine_$(CHECK_STAGE).txt))
	@cat $(TOP_CHECKS)/spine_$(CHECK_STAGE).txt
	@! grep -q "^spine fail" $(TOP_CHECKS)/spine_$(CHECK_STAGE).txt

# cells of each level against the plan, SLVT share, the top's cells of its
# dont-use masters and the channels
TOP_BANK_DEF ?= $(BANK)/final/rdr_bank.def
TOP_DONT_USE_ALLOWED ?= 0
# masters of the top's dont-use list that the size check counts
TOP_SIZE_DONT_USE ?= $(TOP_DONT_USE)
.PHONY: size-check-top
size-check-top: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_CHECKS)
	SIZE_TOP_DEF=$(TOP_RESULTS)/6_final.def SIZE_BANK_DEF=$(TOP_BANK_DEF) SIZE_PLAN="18300 16000 162400" \
		SIZE_TOLERANCE=10 SIZE_SLVT=28 \
		SIZE_DONT_USE="$(TOP_SIZE_DONT_USE)" SIZE_SYNTH_NETLIST=$(TOP_NETLIST) SIZE_DONT_USE_ALLOWED=$(TOP_DONT_USE_ALLOWED) tclsh $(TOP_FLOW)/size_check.tcl > $(TOP_CHECKS)/size.log 2>&1 || true
	CHANNEL_DEF=$(TOP_RESULTS)/6_final.def CHANNEL_LEF=$(TOP_BANK_LEF) CHANNEL_WIDEST=12 \
		tclsh $(TOP_CHANNEL_CHECK) > $(TOP_CHECKS)/channels.log 2>&1 || true
	$(if $(SPARE_TOP_PLAN),$(call spare_check,$(SPARE_TOP_PLAN),$(TOP_RESULTS)/6_final.def,$(filter-out %fakeram_256x128.lef %fakeram_256x64.lef,$(BANK_LEFS)) $(abspath $(TOP_BANK_LEF)),$(TOP_DONT_USE),$(TOP_CHECKS)/spare.log) || true)
	@cat $(TOP_CHECKS)/size.log $(TOP_CHECKS)/channels.log $(if $(SPARE_TOP_PLAN),$(TOP_CHECKS)/spare.log)
	@grep -q "^size: 0 failures" $(TOP_CHECKS)/size.log && grep -q "^channel: 0 failures" $(TOP_CHECKS)/channels.log \
		$(if $(SPARE_TOP_PLAN),&& grep -q "^spare: 0 failures" $(TOP_CHECKS)/spare.log)

# picture of the routed top
.PHONY: image-route-top
image-route-top: $(TOP_RESULTS)/6_final.gds
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$(abspath $(TOP)/route.png) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(TOP_FLOW)/picture.tcl > $(TOP_REPORTS)/picture_route.log 2>&1
	ls -l $(TOP)/route*.png

# the whole sign-off run, then the checks of our own; one whole run at a time
# (TOP_SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv)
TOP_SIGNOFF_ARGS ?=
.PHONY: signoff-top
signoff-top: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_CHECKS)
	signoff run signoff/rdr.toml -j $(TOP_SIGNOFF_THREADS) $(TOP_SIGNOFF_ARGS) > $(TOP)/signoff.log 2>&1; echo $$? > $(TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(TOP)/signoff.log | tail -40
	$(MAKE) --no-print-directory -k clock-check-top spine-check-top size-check-top CHECK_STAGE=6_final
	@test "$$(cat $(TOP)/signoff.status)" = 0

# a script of one's own in the top's flow setting, for probes:
# make top-run TOP_RUN_SCRIPT=FILE TOP_RUN_LOG=NAME (log in the flow's logs)
.PHONY: top-run
top-run:
	$(call top_run,$(TOP_RUN_SCRIPT),$(TOP_RUN_LOG),)
	@echo $(TOP_LOGS)/$(TOP_RUN_LOG).log
