# supply sources of the sign-off configurations, made from the grid settings
# and the feed that the supply model assumes
POWER_SOURCES := python3 flow/power_sources.py
SUPPLY := $(BUILD)/supply

.PHONY: power-sources
power-sources:
	$(POWER_SOURCES) write top signoff/rdr.toml
	$(POWER_SOURCES) write bank signoff/rdr_bank.toml
	$(POWER_SOURCES) write top signoff/rdr_eco.toml
	$(POWER_SOURCES) write bank signoff/rdr_bank_eco.toml
	$(POWER_SOURCES) write top signoff/rdr_1125.toml
	$(POWER_SOURCES) write bank signoff/rdr_bank_1125.toml
	$(POWER_SOURCES) write tall signoff/rdr_tall.toml

.PHONY: check-power-sources
check-power-sources:
	@status=0; \
	$(POWER_SOURCES) check top signoff/rdr.toml || status=1; \
	$(POWER_SOURCES) check bank signoff/rdr_bank.toml || status=1; \
	$(POWER_SOURCES) check top signoff/rdr_eco.toml || status=1; \
	$(POWER_SOURCES) check bank signoff/rdr_bank_eco.toml || status=1; \
	$(POWER_SOURCES) check top signoff/rdr_1125.toml || status=1; \
	$(POWER_SOURCES) check bank signoff/rdr_bank_1125.toml || status=1; \
	$(POWER_SOURCES) check tall signoff/rdr_tall.toml || status=1; \
	exit $$status

# the check must fail on a copy with one point moved, and on lists written
# with another feed pitch at either level
POWER_TEST := $(SUPPLY)/test

.PHONY: test-power-sources
test-power-sources:
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)
	sed '0,/\["M9", 9.680, 15.600\]/s//["M9", 9.680, 15.700]/' signoff/rdr.toml > $(POWER_TEST)/moved.toml
	grep -q '\["M9", 9.680, 15.700\]' $(POWER_TEST)/moved.toml
	if $(POWER_SOURCES) check top $(POWER_TEST)/moved.toml > $(POWER_TEST)/moved.log; then \
		echo "the check passed a moved point"; exit 1; fi
	cat $(POWER_TEST)/moved.log
	grep -q "VDD has 384 points, 1 not generated, 1 missing" $(POWER_TEST)/moved.log
	cp signoff/rdr.toml $(POWER_TEST)/top_pitch.toml
	$(POWER_SOURCES) write top $(POWER_TEST)/top_pitch.toml --feed-pitch 21.6 > /dev/null
	if $(POWER_SOURCES) check top $(POWER_TEST)/top_pitch.toml > $(POWER_TEST)/top_pitch.log; then \
		echo "the check passed top lists of another feed pitch"; exit 1; fi
	cat $(POWER_TEST)/top_pitch.log
	grep -q "generated with other arguments" $(POWER_TEST)/top_pitch.log
	cp signoff/rdr_bank.toml $(POWER_TEST)/pitch.toml
	$(POWER_SOURCES) write bank $(POWER_TEST)/pitch.toml --feed-pitch 21.6 > /dev/null
	if $(POWER_SOURCES) check bank $(POWER_TEST)/pitch.toml > $(POWER_TEST)/pitch.log; then \
		echo "the check passed lists of another feed pitch"; exit 1; fi
	cat $(POWER_TEST)/pitch.log
	grep -q "generated with other arguments" $(POWER_TEST)/pitch.log

# static drop of the routed top at the committed feed and at another pitch
# along the straps, whose lists go into a copy of the configuration
OTHER_FEED_PITCH ?= 21.6
IR_FEED ?= $(SUPPLY)

.PHONY: ir-feed-top
ir-feed-top:
	rm -rf $(IR_FEED)/ir_committed $(IR_FEED)/ir_other
	mkdir -p $(IR_FEED)
	cp signoff/rdr.toml $(IR_FEED)/rdr_other.toml
	$(POWER_SOURCES) write top $(IR_FEED)/rdr_other.toml --feed-pitch $(OTHER_FEED_PITCH)
	signoff run signoff/rdr.toml --only ir --out $(IR_FEED)/ir_committed -j $(TOP_THREADS) \
		> $(IR_FEED)/ir_committed.log 2>&1 || true
	signoff run $(IR_FEED)/rdr_other.toml --only ir --out $(IR_FEED)/ir_other -j $(TOP_THREADS) \
		> $(IR_FEED)/ir_other.log 2>&1 || true
	@grep -h "^SIGNOFF" $(IR_FEED)/ir_committed.log $(IR_FEED)/ir_other.log || true
	$(POWER_SOURCES) drop $(IR_FEED)/ir_committed/report.json $(IR_FEED)/ir_other/report.json

# picture of the drop on each rail from the voltages of a sign-off ir run of
# the top, on a scale that ends at the top's share
DROP_RUN ?= $(SUPPLY)/ir_committed
DROP_MAP ?= $(SUPPLY)/drop_top.png
SUPPLY_VOLTS := 0.7
TOP_DROP_SHARE := 1.5

.PHONY: drop-map-top
drop-map-top:
	python3 flow/drop_map.py $(DROP_RUN)/ir $(DROP_MAP) --def $(TOP_RESULTS)/6_final.def \
		--lef $(TOP_BANK_LEF) --supply $(SUPPLY_VOLTS) --limit $(TOP_DROP_SHARE)
