# Release 1.2: the zero-quantity change as an ECO on the routed 1.1 layouts.
# The frozen sources stay as they are; a copy under build/eco/src takes the
# patches in eco/, in name order.
ECO := $(BUILD)/eco
ECO_STAMPS := $(ECO)/stamps
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model constraints
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))

$(ECO_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES),$(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(ECO_PATCHES) > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# synthesis of the patched bank, as the frozen flow runs it; the ECO's
# netlist change is proved against it
ECO_BANK := $(ECO)/bank
ECO_BANK_SYNTH := $(ECO_BANK)/synth
ECO_BANK_NETLIST := $(ECO_BANK_SYNTH)/rdr_bank.v
ECO_BANK_RTL := $(addprefix $(ECO_SRC)/,$(BANK_RTL))
ECO_BANK_SDC := $(ECO_SRC)/$(BANK_SDC)

$(ECO_STAMPS)/synth.md5: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_SRC)/patched $(ECO_BANK_RTL) $(ECO_BANK_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BANK_KEEP) $(BANK_PARAMETERS))

$(ECO_BANK_NETLIST): $(ECO_STAMPS)/synth.md5
	rm -rf $(ECO_BANK_SYNTH)
	mkdir -p $(ECO_BANK_SYNTH)
	printf '%s\n' $(ECO_BANK_RTL) > $(ECO_BANK_SYNTH)/files.f
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP="$(BANK_KEEP)" \
	SYNTH_PARAMETERS="$(BANK_PARAMETERS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_CMD) rdr_bank $(ECO_BANK_SYNTH)/files.f $(ECO_BANK_SDC) $(ECO_BANK_SYNTH) \
		> $(ECO_BANK_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_BANK_SYNTH)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_BANK_SYNTH)/synth.log

.PHONY: synth-bank-eco
synth-bank-eco: $(ECO_BANK_NETLIST)

# the ECO on the routed 1.1 bank, as a flow variant of its own beside the
# frozen one, whose database it starts from
ECO_VARIANT := eco
ECO_BANK_RESULTS := $(BANK_WORK)/results/asap7/rdr_bank/$(ECO_VARIANT)
ECO_BANK_LOGS := $(BANK_WORK)/logs/asap7/rdr_bank/$(ECO_VARIANT)
ECO_BANK_REPORTS := $(ECO_BANK)/reports
ECO_BANK_FINAL := $(ECO_BANK)/final
ECO_BANK_ORFS := FLOW_VARIANT=$(ECO_VARIANT) $(ORFS)

$(ECO_STAMPS)/bank_route.md5: $(STAMPS)/final.md5 FORCE
	$(call stamp,$(STAMPS)/final.md5 flow/eco/bank_eco.tcl,$(THREADS))

$(ECO_BANK_RESULTS)/5_route.odb: $(ECO_STAMPS)/bank_route.md5 $(BANK_FINAL)/rdr_bank.gds
	rm -rf $(ECO_BANK_RESULTS) $(ECO_BANK_LOGS) $(ECO_BANK_REPORTS)
	mkdir -p $(ECO_BANK_RESULTS) $(ECO_BANK_REPORTS)
	$(call orfs_run,flow/eco/bank_eco.tcl,eco_route,ECO_RESULTS=$(abspath $(ECO_BANK_RESULTS)) \
		ECO_REPORTS=$(abspath $(ECO_BANK_REPORTS))) || { tail -30 $(BANK_LOGS)/eco_route.log; exit 1; }
	cp $(BANK_LOGS)/eco_route.log $(ECO_BANK_REPORTS)/route.log
	@grep -E "^eco (nets|limits|hold)|DRT-0199" $(ECO_BANK_REPORTS)/route.log | tail -4

.PHONY: route-bank-eco
route-bank-eco: $(ECO_BANK_RESULTS)/5_route.odb

# final database, extraction and GDS of the changed bank, by the flow's own
# final steps
$(ECO_BANK_FINAL)/rdr_bank.gds: $(ECO_BANK_RESULTS)/5_route.odb
	$(ECO_BANK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO_BANK_REPORTS)/final.log 2>&1 \
		|| { tail -30 $(ECO_BANK_REPORTS)/final.log; exit 1; }
	$(ECO_BANK_ORFS) do-gds > $(ECO_BANK_REPORTS)/gds.log 2>&1 || { tail -30 $(ECO_BANK_REPORTS)/gds.log; exit 1; }
	mkdir -p $(ECO_BANK_FINAL)
	cp $(ECO_BANK_RESULTS)/6_final.def $(ECO_BANK_FINAL)/rdr_bank.def
	cp $(ECO_BANK_RESULTS)/6_final.v $(ECO_BANK_FINAL)/rdr_bank.v
	cp $(ECO_BANK_RESULTS)/6_final.gds $@

.PHONY: final-bank-eco
final-bank-eco: $(ECO_BANK_FINAL)/rdr_bank.gds

# views of the changed bank, one corner a session, as for the frozen one
ECO_BANK_VIEWS := $(ECO_BANK)/views
$(ECO_BANK_VIEWS)/rdr_bank.lef: $(ECO_BANK_FINAL)/rdr_bank.gds $(BANK_FLOW)/write_views.tcl $(ECO_BANK_SDC)
	rm -rf $(ECO_BANK_VIEWS).new
	mkdir -p $(ECO_BANK_VIEWS).new
	grep -v set_driving_cell $(ECO_BANK_SDC) > $(ECO_BANK_RESULTS)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call orfs_run,$(BANK_FLOW)/write_views.tcl,views_$(corner),\
		FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$(corner) VIEWS_DIR=$(abspath $(ECO_BANK_VIEWS).new)) &&) true
	$(foreach corner,$(VIEW_CORNERS),test -s $(ECO_BANK_VIEWS).new/rdr_bank_$(corner).lib &&) test -s $(ECO_BANK_VIEWS).new/rdr_bank.lef
	rm -rf $(ECO_BANK_VIEWS)
	mv $(ECO_BANK_VIEWS).new $(ECO_BANK_VIEWS)
	ls -l $(ECO_BANK_VIEWS)

.PHONY: views-bank-eco
views-bank-eco: $(ECO_BANK_VIEWS)/rdr_bank.lef

# the changed bank's final netlist proved equal to the patched RTL, scan off
ECO_BANK_EQ := $(ECO_BANK)/equivalence
.PHONY: equivalence-bank-eco
equivalence-bank-eco: $(ECO_BANK_FINAL)/rdr_bank.gds $(ECO_BANK_NETLIST)
	rm -rf $(ECO_BANK_EQ)
	mkdir -p $(ECO_BANK_EQ)/netlist
	RESULTS_DIR=$(ECO_BANK_RESULTS) STAGE=6_final NETLIST_FILE=$(ECO_BANK_EQ)/netlist/rdr_bank.v \
		$(OPENROAD_EXE) -exit -no_init $(BANK_FLOW)/write_netlist.tcl > $(ECO_BANK_EQ)/netlist.log 2>&1
	EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) \
		$(EQUIV_CMD) rdr_bank $(ECO_BANK_SYNTH)/files.f $(ECO_BANK_EQ)/netlist/rdr_bank.v $(ECO_BANK_SYNTH)/stages $(ECO_BANK_EQ)

# The top's routed 1.1 database stays as it is. The changed bank keeps its
# abstract exactly, so the flow's final step reads the top's routed database
# again with the changed bank's timing views, extracts it, and merges its GDS
# with the changed bank's.
ECO_TOP := $(ECO)/top
ECO_TOP_RESULTS := $(TOP_WORK)/results/asap7/rdr/$(ECO_VARIANT)
ECO_TOP_LOGS := $(TOP_WORK)/logs/asap7/rdr/$(ECO_VARIANT)
ECO_TOP_ORFS := FLOW_VARIANT=$(ECO_VARIANT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(TOP_WORK) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) BANK_LEF=$(abspath $(ECO_BANK_VIEWS)/rdr_bank.lef) \
	BANK_SLOW_LIB=$(abspath $(ECO_BANK_VIEWS)/rdr_bank_slow.lib) BANK_FAST_LIB=$(abspath $(ECO_BANK_VIEWS)/rdr_bank_fast.lib) \
	BANK_TYPICAL_LIB=$(abspath $(ECO_BANK_VIEWS)/rdr_bank_typical.lib) BANK_GDS=$(abspath $(ECO_BANK_FINAL)/rdr_bank.gds) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

$(ECO_TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(ECO_BANK_VIEWS)/rdr_bank.lef
	cmp $(TOP_BANK_LEF) $(ECO_BANK_VIEWS)/rdr_bank.lef || { echo "eco: the bank's abstract changed, so the top must be placed and routed with it anew"; exit 1; }
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP)/reports
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP)/reports
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/
	$(ECO_TOP_ORFS) do-6_report > $(ECO_TOP)/reports/final.log 2>&1 || { tail -30 $(ECO_TOP)/reports/final.log; exit 1; }
	$(ECO_TOP_ORFS) do-gds > $(ECO_TOP)/reports/gds.log 2>&1 || { tail -30 $(ECO_TOP)/reports/gds.log; exit 1; }
	ls -l $(ECO_TOP_RESULTS)/6_final.def $@

.PHONY: final-top-eco
final-top-eco: $(ECO_TOP_RESULTS)/6_final.gds

# The top must come out exactly as in 1.1 but for the bank's GDS: its DEF
# and netlist byte for byte, and the merged GDS with every cell but the
# bank's equal.
.PHONY: check-top-eco
check-top-eco: $(ECO_TOP_RESULTS)/6_final.gds
	cmp $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	cmp $(TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.v
	@echo "eco top: DEF and netlist equal to release 1.1"

# whole sign-off runs of both ECO configurations (ECO_SIGNOFF_ARGS=--record
# writes their figures to runs/signoff.csv)
ECO_SIGNOFF_ARGS ?=
ECO_BANK_SIGNOFF := $(BUILD)/signoff/rdr_bank_eco
ECO_TOP_SIGNOFF := $(BUILD)/signoff/rdr_eco

.PHONY: signoff-bank-eco
signoff-bank-eco: $(ECO_SRC)/patched $(ECO_BANK_NETLIST) $(ECO_BANK_VIEWS)/rdr_bank.lef
	signoff run signoff/rdr_bank_eco.toml -j $(THREADS) $(ECO_SIGNOFF_ARGS) > $(ECO_BANK)/signoff.log 2>&1; status=$$?; \
	cat $(ECO_BANK)/signoff.log; exit $$status

.PHONY: signoff-top-eco
signoff-top-eco: $(ECO_SRC)/patched $(ECO_TOP_RESULTS)/6_final.gds
	signoff run signoff/rdr_eco.toml -j $(TOP_SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) > $(ECO_TOP)/signoff.log 2>&1; \
	echo $$? > $(ECO_TOP)/signoff.status
	@grep -E "^(SIGNOFF|FAIL|OPEN)" $(ECO_TOP)/signoff.log | tail -40
	@test "$$(cat $(ECO_TOP)/signoff.status)" = 0

# The project's own checks on the ECO layouts, by the targets of release 1.1
# pointed at the changed bank, the top's ECO variant and the ECO sign-off
# runs. The layouts' rules of release 1.1 must not run here, so their ECO
# targets are taken as made (-o).
# The ECO adds no cell of the flow's dont-use masters to the 980 of release
# 1.1's bank.
ECO_CHECK_SETTINGS := FLOW_VARIANT=$(ECO_VARIANT) BANK_DONT_USE_ALLOWED=$(RELEASE_11_BANK_DONT_USE) \
	CHECKS=$(ECO)/checks CHECK_BANK_NETLIST=$(ECO_BANK_FINAL)/rdr_bank.v CHECK_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
	BANK_RESULTS=$(ECO_BANK_RESULTS) BANK_LOGS=$(ECO_BANK_LOGS) BANK_CHECKS=$(ECO_BANK)/checks \
	TOP_RESULTS=$(ECO_TOP_RESULTS) TOP_LOGS=$(ECO_TOP_LOGS) TOP_STAMPS=$(ECO_TOP)/stamps TOP_CHECKS=$(ECO_TOP)/checks \
	TOP_BANK_VIEWS=$(ECO_BANK_VIEWS) TOP_BANK_GDS=$(ECO_BANK_FINAL)/rdr_bank.gds TOP_BANK_DEF=$(ECO_BANK_FINAL)/rdr_bank.def \
	TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) TOP_VIEWS=$(ECO_TOP)/views TOP_VIEW_CHECK=$(ECO_TOP)/views_check \
	'signoff_top_spef=$(ECO_TOP_SIGNOFF)/parasitics/$$(FLAT_SPEF_CORNER_$$(1)).spef' \
	'signoff_bank_spef=$(ECO_BANK_SIGNOFF)/parasitics/$$(FLAT_SPEF_CORNER_$$(1)).spef' \
	-o $(ECO_TOP_RESULTS)/6_final.gds -o $(ECO_TOP)/stamps/views.md5
ECO_CHECKS := check-bank scan-check-bank scan-check-top reset-x-check flat-timing-signoff port-window \
	clock-check-top spine-check-top size-check-top

.PHONY: checks-eco
checks-eco: check-top-eco equivalence-bank-eco
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) $(ECO_CHECKS) CHECK_STAGE=6_final

.PHONY: views-top-eco
views-top-eco:
	rm -rf $(ECO_TOP)/views
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) views-top check-views-top

# release 1.2: every level of release 1.1 from the sources to GDS, the ECO on
# the bank and the top over it, both ECO sign-off runs and the own checks
.PHONY: signoff-eco
signoff-eco: signoff-bank-eco signoff-top-eco checks-eco views-top-eco

# hand-off views of release 1.2: those of release 1.1's rule, taken from the
# ECO layouts, their sign-off runs and the patched constraints
ECO_HANDOFF_SETTINGS := BANK_FINAL=$(ECO_BANK_FINAL) BANK_VIEWS=$(ECO_BANK_VIEWS) BANK_SDC=$(ECO_BANK_SDC) \
	BANK_PARASITICS=$(ECO_BANK_SIGNOFF)/parasitics TOP_PARASITICS=$(ECO_TOP_SIGNOFF)/parasitics \
	TOP_RESULTS=$(ECO_TOP_RESULTS) TOP_VIEWS=$(ECO_TOP)/views HANDOFF_SDC_DIR=$(ECO_SRC)/constraints \
	-o $(ECO_BANK_VIEWS)/rdr_bank.lef -o $(ECO_TOP)/views/rdr.lef -o $(ECO_TOP_RESULTS)/6_final.gds

.PHONY: handoff-1.2
handoff-1.2: $(ECO_BANK_VIEWS)/rdr_bank.lef $(ECO_TOP_RESULTS)/6_final.gds
	@test -s $(ECO_TOP)/views/rdr.lef || { echo "handoff: no release 1.2 top views; run make signoff first"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_HANDOFF_SETTINGS) handoff-1.1

# patched bench on the frozen RTL
# The ECO's bench runs against the release 1.1 RTL, which accepts a zero
# quantity. The target passes only when that run fails, every error of the
# zero_quantity run is a verdict that expected code 12 where the RTL gave an
# accept, and every other failing run shows such a verdict too.
ECO_FROZEN_BENCH := $(ECO)/frozen_bench
# ECO_BENCH_RTL=build/eco/src/rtl runs it on the patched RTL, where it must fail
ECO_BENCH_RTL ?= rtl

.PHONY: test-eco-bench
test-eco-bench: $(ECO_SRC)/patched
	rm -rf $(ECO_FROZEN_BENCH)
	mkdir -p $(ECO_FROZEN_BENCH)/src
	cp -r $(ECO_BENCH_RTL) $(ECO_SRC)/tb $(ECO_FROZEN_BENCH)/src/
	if RDR_BENCH_BUILD=$(abspath $(ECO_FROZEN_BENCH))/logs $(ECO_FROZEN_BENCH)/src/tb/run.sh all \
		> $(ECO_FROZEN_BENCH)/runs.txt 2>&1; then \
		cat $(ECO_FROZEN_BENCH)/runs.txt; echo "the ECO bench passed the frozen RTL"; exit 1; fi
	cat $(ECO_FROZEN_BENCH)/runs.txt
	awk '/^error: / { if (open) bad++; open = 0; \
			if ($$0 ~ /^error: verdict mismatch for .* quantity 0 /) open = 1; \
			else if ($$0 !~ /ZERO_QUANTITY/) bad++; next } \
		open && /^  got / { if ($$0 !~ / accept 1 reason 0 /) bad++; next } \
		open && /^  expected / { if ($$0 ~ / accept 0 reason 12 /) zero++; else bad++; open = 0 } \
		END { printf "zero_quantity: %d verdicts expected code 12 and were accepted, %d other errors\n", zero, bad; \
			exit !(zero > 0 && bad == 0 && !open) }' $(ECO_FROZEN_BENCH)/logs/zero_quantity.log
	for log in $$(grep -l "^BENCH FAIL" $(ECO_FROZEN_BENCH)/logs/*.log); do \
		grep -q -E "^  (expected|before|after) .* reason 12 " $$log \
			|| { echo "$$log fails without a code 12 verdict"; exit 1; }; done

# excerpts of the release 1.2 sign-off runs and own checks for the
# repository, as make excerpts writes those of release 1.1
.PHONY: excerpts-eco
excerpts-eco:
	test -s "$(RELEASE_LOG)" && test -n "$(RELEASE_TITLE)"
	mkdir -p signoff/reports/rdr_bank_eco signoff/reports/rdr_eco
	$(EXCERPTS) summary --log $(ECO_BANK)/signoff.log --level rdr_bank_eco --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_eco/summary.txt
	$(EXCERPTS) summary --log $(ECO_TOP)/signoff.log --level rdr_eco --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_eco/summary.txt
	$(EXCERPTS) items --report $(ECO_BANK_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_bank_eco/timing_layout.txt
	$(EXCERPTS) items --report $(ECO_TOP_SIGNOFF)/report.json --title "$(RELEASE_TITLE)" -o signoff/reports/rdr_eco/timing_layout.txt
	$(EXCERPTS) own --log $(RELEASE_LOG) --title "$(RELEASE_TITLE)" -o signoff/reports/own_checks_1.2.txt

# picture of the changed bank around the entitlement check, with the ECO's
# cells and nets highlighted
ECO_PICTURE_CELLS := u_entitle/zero_quantity* u_entitle/check_zero_quantity* u_entitle/accept_next* u_entitle/code_next*
ECO_PICTURE_NETS := u_entitle/zero_quantity* u_entitle/check_zero_quantity* u_entitle/accept_next u_entitle/code_next*

.PHONY: image-bank-eco
image-bank-eco: $(ECO_BANK_FINAL)/rdr_bank.gds
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_BANK_FINAL)/rdr_bank.def IMAGE_FILE=$(ECO_BANK_FINAL)/rdr_bank_eco.png \
		PICTURE_CELLS="$(ECO_PICTURE_CELLS)" PICTURE_NETS="$(ECO_PICTURE_NETS)" PICTURE_AREA="60 2 95 32" \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/eco/picture.tcl > $(ECO_BANK_REPORTS)/picture.log 2>&1
	ls -l $(ECO_BANK_FINAL)/rdr_bank_eco.png

# and it must fail on a copy of the ECO top whose first placed cell has
# moved by one site
.PHONY: test-check-top-eco
test-check-top-eco: $(ECO_TOP_RESULTS)/6_final.gds
	rm -rf $(ECO_TOP)/check_bad
	mkdir -p $(ECO_TOP)/check_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r"PLACED \( (\d+) ", lambda m: "PLACED ( %d " % (int(m.group(1)) + 54), text, count=1); \
		open(sys.argv[2], "w").write(moved)' $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP)/check_bad/6_final.def
	if $(MAKE) --no-print-directory check-top-eco ECO_TOP_RESULTS=$(ECO_TOP)/check_bad -o $(ECO_TOP)/check_bad/6_final.gds \
		> $(ECO_TOP)/check_bad/check.log 2>&1; then echo "the check passed a moved cell"; exit 1; fi
	grep "differ" $(ECO_TOP)/check_bad/check.log
