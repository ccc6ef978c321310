# Sign-off's bench runs the RTL from zeros alone, so the tall top's RTL and
# routed netlists also run the locked testbench from three random starts and
# from all ones. The run list is tb/run.sh's.
TALL_FUNCTION := $(TALL)/function
TALL_BENCH_PERIOD := 0.889
TALL_STARTS := random1 random2 random3 ones
TALL_BENCH_RUNS := workload positions reasons writes flip core_reset apb_reset resets apb phase ways \
	zero_quantity market_order_size

# $(call tall_judge_starts,FOLDER,STARTS,RUNS): every run of each start
# passes, and each start left its exit status
define tall_judge_starts
	@status=0; for start in $(2); do \
		passed=$$(grep -c "BENCH PASS$$" $(1)/$$start.txt); \
		echo "bench from $$start: $$passed of $(3) runs pass, exit $$(cat $(1)/$$start.status)"; \
		grep "BENCH FAIL" $(1)/$$start.txt | sed "s/^/  /"; \
		test "$$(cat $(1)/$$start.status)" = 0 -a "$$passed" = $(3) || status=1; \
	done; exit $$status
endef

# RTL
# $(call tall_rtl_start,SOURCES,FOLDER,START,RUN), in the background. Each
# start has a build folder of its own, since the bench's script writes its
# file list there.
tall_rtl_start = { RDR_BENCH_BUILD=$(abspath $(2)/$(3)) SIM_THREADS=1 SIM_BUILD_THREADS=1 $(1)/tb/run.sh --period $(TALL_BENCH_PERIOD) $(4) \
	$(call sim_start_rtl,$(3),rdr) > $(2)/$(3).txt 2>&1; echo $$? > $(2)/$(3).status; } &

.PHONY: bench-starts-tall-rtl
bench-starts-tall-rtl: $(TALL_SRC)/patched
	rm -rf $(TALL_FUNCTION)/rtl
	mkdir -p $(TALL_FUNCTION)/rtl
	$(foreach start,$(TALL_STARTS),$(call tall_rtl_start,$(TALL_SRC),$(TALL_FUNCTION)/rtl,$(start),all)) wait
	$(call tall_judge_starts,$(TALL_FUNCTION)/rtl,$(TALL_STARTS),$(words $(TALL_BENCH_RUNS)))

# The starts must count: a copy whose version register has lost its reset
# passes the workload run from zeros and fails it from all ones, where the
# register starts at 1 and every message resolves under the other epoch.
TALL_BAD_START := $(TALL_FUNCTION)/version_reset_lost

.PHONY: test-bench-starts-tall-rtl
test-bench-starts-tall-rtl: $(TALL_SRC)/patched tests/cases/tall/version_reset_lost.patch
	rm -rf $(TALL_BAD_START)
	mkdir -p $(TALL_BAD_START)/src
	cp -r $(TALL_SRC)/rtl $(TALL_SRC)/tb $(TALL_BAD_START)/src/
	patch -s -p4 -d $(TALL_BAD_START)/src < tests/cases/tall/version_reset_lost.patch
	! diff -q $(TALL_SRC)/rtl/top/rdr_update.sv $(TALL_BAD_START)/src/rtl/top/rdr_update.sv > /dev/null
	$(foreach start,zeros ones,$(call tall_rtl_start,$(TALL_BAD_START)/src,$(TALL_BAD_START),$(start),workload)) wait
	cat $(TALL_BAD_START)/zeros.txt $(TALL_BAD_START)/ones.txt
	grep -q "BENCH PASS$$" $(TALL_BAD_START)/zeros.txt
	grep -q "BENCH FAIL workload" $(TALL_BAD_START)/ones.txt
	grep -m 3 "^error:" $(TALL_BAD_START)/ones/workload.log

# netlists: the routed tall top over release 1.6's routed bank
TALL_NETLIST ?= $(TALL_TOP)/orfs/results/asap7/rdr/base/6_final.v
TALL_NETLIST_BANK ?= $(GATED_BANK)/final/rdr_bank.v
TALL_NETLIST_RUNS ?= $(TALL_BENCH_RUNS)
TALL_NETLIST_CHECK ?= $(TALL_FUNCTION)/netlist
TALL_CELLS := $(TALL_FUNCTION)/cells/asap7_cells.v

# The bench looks at hdr_ready and apb_pready 1 ps after a reset falls, and
# the check copy's 10 ps from clock to output of every flop misses that. This
# copy gives the flops 0.2 ps at femtosecond precision, which still puts their
# outputs behind the zero-delay clock tree.
$(TALL_CELLS): $(CHECK_CELLS) flow/tall_checks.mk
	mkdir -p $(@D)
	sed -E 's#^`timescale 1ns/10ps#`timescale 1ns/1fs#; s/buf #0\.01 \(/buf #0.0002 (/' $(CHECK_CELLS) > $@.new
	test $$(grep -c "buf #0.0002 (" $@.new) -eq $$(grep -c "buf #0.01 (" $(CHECK_CELLS))
	! grep -q "1ns/10ps" $@.new
	mv $@.new $@

# $(call tall_netlist_start,LIST,FOLDER,START), in the background
tall_netlist_start = { SIM_THREADS=1 SIM_BUILD_THREADS=1 flow/bench_netlist.sh $(1) $(2)/$(3) $(TALL_BENCH_PERIOD) $(TALL_NETLIST_RUNS) \
	-- $(call sim_start_netlist,$(3)) > $(2)/$(3).txt 2>&1; echo $$? > $(2)/$(3).status; } &

# Two starts run at a time, since a netlist run takes about one and a half
# cores. The SRAM models' arrays start unknown, which is stricter than any
# start.
.PHONY: bench-starts-tall-netlist
bench-starts-tall-netlist: $(TALL_SRC)/patched $(TALL_CELLS)
	@for netlist in $(TALL_NETLIST) $(TALL_NETLIST_BANK); do \
		test -s $$netlist || { echo "bench-starts-tall-netlist: no netlist $$netlist"; exit 1; }; done
	rm -rf $(TALL_NETLIST_CHECK)
	mkdir -p $(TALL_NETLIST_CHECK)
	printf -- '-v %s\n' $(abspath $(TALL_CELLS) $(TALL_SRC)/tb/models/fakeram_256x128.v $(TALL_SRC)/tb/models/fakeram_256x64.v) \
		> $(TALL_NETLIST_CHECK)/files.f
	printf '%s\n' $(abspath $(TALL_SRC)/rtl/common/rdr_pkg.sv $(TALL_SRC)/rtl/common/rdr_hash_pkg.sv \
		$(TALL_NETLIST_BANK) $(TALL_NETLIST) $(TALL_SRC)/tb/rdr_tb_pkg.sv $(TALL_SRC)/tb/rdr_tb.sv) >> $(TALL_NETLIST_CHECK)/files.f
	$(foreach start,$(wordlist 1,2,$(TALL_STARTS)),$(call tall_netlist_start,$(TALL_NETLIST_CHECK)/files.f,$(TALL_NETLIST_CHECK),$(start))) wait
	$(foreach start,$(wordlist 3,4,$(TALL_STARTS)),$(call tall_netlist_start,$(TALL_NETLIST_CHECK)/files.f,$(TALL_NETLIST_CHECK),$(start))) wait
	$(call tall_judge_starts,$(TALL_NETLIST_CHECK),$(TALL_STARTS),$(words $(TALL_NETLIST_RUNS)))

# the netlist runs must fail on a copy of the top's netlist whose top bit
# of verdict_data is left without a driver
TALL_BAD_NETLIST := $(TALL_FUNCTION)/netlist_bad

.PHONY: test-bench-starts-tall-netlist
test-bench-starts-tall-netlist:
	rm -rf $(TALL_BAD_NETLIST)
	mkdir -p $(TALL_BAD_NETLIST)
	sed 's/\.Y(verdict_data\[95\])/.Y(verdict_data_cut)/' $(TALL_NETLIST) > $(TALL_BAD_NETLIST)/rdr.v
	test $$(grep -c "verdict_data_cut" $(TALL_BAD_NETLIST)/rdr.v) -eq 1
	if $(MAKE) --no-print-directory bench-starts-tall-netlist TALL_NETLIST=$(TALL_BAD_NETLIST)/rdr.v \
		TALL_NETLIST_RUNS=apb TALL_NETLIST_CHECK=$(TALL_BAD_NETLIST)/check > $(TALL_BAD_NETLIST)/check.log 2>&1; \
		then cat $(TALL_BAD_NETLIST)/check.log; echo "the netlist runs passed a top without a verdict bit"; exit 1; fi
	grep "^bench from\|BENCH FAIL" $(TALL_BAD_NETLIST)/check.log
	test $$(grep -c "^bench from [a-z0-9]*: 0 of 1 runs pass" $(TALL_BAD_NETLIST)/check.log) -eq $(words $(TALL_STARTS))

# equivalence of the tall top's RTL with the strip's of the same release
# (release 1.6's copy with the mended crossing), the banks kept as boxes with
# their pins, each text proved against the other's gates
TALL_EQ := $(TALL)/equivalence_rtl
TALL_EQ_FILES := $(TOP_RTL) rtl/bank/rdr_bank.sv
TALL_EQ_SETTINGS := EQUIV_LIBS="$(SLOW_CELL_LIBS)" EQUIV_BLACKBOXES=rdr_bank EQUIV_CLOCKS="clk pclk" EQUIV_THREADS=4

.PHONY: equivalence-tall-rtl
equivalence-tall-rtl: $(TALL_SRC)/patched $(CROSSING_SRC)/patched
	rm -rf $(TALL_EQ)
	mkdir -p $(TALL_EQ)
	printf '%s\n' $(abspath $(addprefix $(CROSSING_SRC)/,$(TALL_EQ_FILES))) > $(TALL_EQ)/strip.f
	printf '%s\n' $(abspath $(addprefix $(TALL_SRC)/,$(TALL_EQ_FILES))) > $(TALL_EQ)/tall.f
	$(TALL_EQ_SETTINGS) $(EQUIV_RTL_CMD) rdr $(TALL_EQ)/strip.f $(TALL_EQ)/tall.f $(TALL_EQ)/tall_against_strip
	$(TALL_EQ_SETTINGS) $(EQUIV_RTL_CMD) rdr $(TALL_EQ)/tall.f $(TALL_EQ)/strip.f $(TALL_EQ)/strip_against_tall

# the proof must fail on a copy whose hub drops spine B's instrument hit
TALL_EQ_BAD := $(TALL)/equivalence_rtl_bad

.PHONY: test-equivalence-tall-rtl
test-equivalence-tall-rtl: $(TALL_SRC)/patched $(CROSSING_SRC)/patched tests/cases/tall/hub_hit_spine_b_lost.patch
	rm -rf $(TALL_EQ_BAD)
	mkdir -p $(TALL_EQ_BAD)/src
	cp -r $(TALL_SRC)/rtl $(TALL_EQ_BAD)/src/
	patch -s -p4 -d $(TALL_EQ_BAD)/src < tests/cases/tall/hub_hit_spine_b_lost.patch
	! diff -q $(TALL_SRC)/rtl/top/rdr.sv $(TALL_EQ_BAD)/src/rtl/top/rdr.sv > /dev/null
	printf '%s\n' $(abspath $(addprefix $(CROSSING_SRC)/,$(TALL_EQ_FILES))) > $(TALL_EQ_BAD)/strip.f
	printf '%s\n' $(abspath $(addprefix $(TALL_EQ_BAD)/src/,$(TALL_EQ_FILES))) > $(TALL_EQ_BAD)/bad.f
	status=0; $(TALL_EQ_SETTINGS) $(EQUIV_RTL_CMD) rdr $(TALL_EQ_BAD)/strip.f $(TALL_EQ_BAD)/bad.f $(TALL_EQ_BAD)/proof \
		> $(TALL_EQ_BAD)/proof.log 2>&1 || status=$$?; cat $(TALL_EQ_BAD)/proof.log; \
		test $$status -eq 1 || { echo "the proof of a copy without spine B's hit ended with exit $$status"; exit 1; }
	grep -q "^rtl proof: not equivalent$$" $(TALL_EQ_BAD)/proof.log
