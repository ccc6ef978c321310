# The power record script must pass the small bank run of tests/cases and
# fail on three copies of it: one flop given 0.3 mW more in its internal
# power and its total, a total that does not parse, and a flop left out of
# the instance list.
POWER_RECORD_CASE := tests/cases/power_record
POWER_RECORD_TEST := $(BUILD)/power_record_test
POWER_BAD_RUNS := flop unparsed missing
POWER_BAD_flop := $$2 ~ /^DFF/ && !done { $$3 += 0.0003; $$6 += 0.0003; done = 1 } { print }
POWER_BAD_flop_SAYS := % FAIL
POWER_BAD_unparsed := $$2 ~ /^DFF/ && !done { $$6 = "nan"; done = 1 } { print }
POWER_BAD_unparsed_SAYS := unparsed line
POWER_BAD_missing := $$2 ~ /^DFF/ && !done { done = 1; next } { print }
POWER_BAD_missing_SAYS := 1 netlist instances missing

# $(call power_record_bad,NAME)
define power_record_bad
	cp -r $(POWER_RECORD_CASE) $(POWER_RECORD_TEST)/$(1)
	awk -F '\t' -v OFS='\t' '$(POWER_BAD_$(1))' $(POWER_RECORD_CASE)/power/instances.tsv > $(POWER_RECORD_TEST)/$(1)/power/instances.tsv
	! cmp -s $(POWER_RECORD_CASE)/power/instances.tsv $(POWER_RECORD_TEST)/$(1)/power/instances.tsv
	if python3 flow/gated/power_record.py --bank $(POWER_RECORD_TEST)/$(1) > /dev/null 2> $(POWER_RECORD_TEST)/$(1).log; \
		then cat $(POWER_RECORD_TEST)/$(1).log; echo "the power record passed a bad run ($(1))"; exit 1; fi
	cat $(POWER_RECORD_TEST)/$(1).log
	grep -q -F "$(POWER_BAD_$(1)_SAYS)" $(POWER_RECORD_TEST)/$(1).log

endef

.PHONY: test-power-record
test-power-record:
	rm -rf $(POWER_RECORD_TEST)
	mkdir -p $(POWER_RECORD_TEST)
	python3 flow/gated/power_record.py --bank $(POWER_RECORD_CASE) > $(POWER_RECORD_TEST)/good.rst 2> $(POWER_RECORD_TEST)/good.log
	cat $(POWER_RECORD_TEST)/good.log
	grep -q " ok$$" $(POWER_RECORD_TEST)/good.log
	$(foreach run,$(POWER_BAD_RUNS),$(call power_record_bad,$(run)))
