# directed test of every phase entry on release 1.6's sources
PHASE_TEST := $(GATED)/phase_table

.PHONY: test-phase-table
test-phase-table: $(GATED_SRC)/patched
	mkdir -p $(PHASE_TEST)
	tests/phase_table/run.sh > $(PHASE_TEST)/test.log 2>&1; status=$$?; \
	grep "^check " $(PHASE_TEST)/test.log; grep -m 5 "^ERROR" $(PHASE_TEST)/test.log; \
	grep "^ERROR segment [0-9]* version [0-9]*: " $(PHASE_TEST)/test.log; \
	grep -q "^BENCH PASS" $(PHASE_TEST)/test.log && exit $$status; \
	echo "test-phase-table: failed, see $(PHASE_TEST)/test.log"; exit 1

# Survivor 30 of the bank's mutant draw holds bit 35 of the entry of segment
# 9, version 0, at 0. It is planted at the entry's output in a copy, and the
# test must fail on that entry alone and name the bit.
PHASE_MUTANT := $(PHASE_TEST)/survivor_30
PHASE_MUTANT_TABLE := $(PHASE_MUTANT)/src/rtl/bank/rdr_phase_table.sv

.PHONY: test-phase-table-fails
test-phase-table-fails: $(GATED_SRC)/patched
	rm -rf $(PHASE_MUTANT)
	mkdir -p $(PHASE_MUTANT)/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(PHASE_MUTANT)/src/
	sed -i 's/^\( *assign entries\[2 \* segment + version\] = entry\);/\1 \& ~(64'\''(segment == 9 \&\& version == 0) << 35);/' \
		$(PHASE_MUTANT_TABLE)
	! diff $(GATED_SRC)/rtl/bank/rdr_phase_table.sv $(PHASE_MUTANT_TABLE)
	sed 's#^$(GATED_SRC)/#$(PHASE_MUTANT)/src/#' tests/phase_table/files.f > $(PHASE_MUTANT)/files.f
	! grep -q "^$(GATED_SRC)/" $(PHASE_MUTANT)/files.f
	if PHASE_TABLE_FILES=$(PHASE_MUTANT)/files.f tests/phase_table/run.sh > $(PHASE_MUTANT)/test.log 2>&1; then \
		grep "^check " $(PHASE_MUTANT)/test.log; echo "the phase table test passed with survivor 30 planted"; exit 1; fi
	grep "^check " $(PHASE_MUTANT)/test.log
	grep "^ERROR segment 9 version 0: .*, all explained by bit 35 (lot-class mask bit 11) stuck at 0$$" $(PHASE_MUTANT)/test.log
	grep -q "^ERROR segment 9 version 0 bit 35 (lot-class mask bit 11) acts as 0, written as 1: " $(PHASE_MUTANT)/test.log
	@! grep "^ERROR" $(PHASE_MUTANT)/test.log | grep -v "^ERROR segment 9 version 0[ :]" \
		|| { echo "the phase table test failed on more than survivor 30"; exit 1; }
	@echo "test-phase-table-fails: $$(grep -c "^ERROR segment 9 version 0 bit 35 .* acts as 0, written as 1: " $(PHASE_MUTANT)/test.log) mismatches name segment 9, version 0, bit 35, and no other entry fails"

# Survivor 112 of the top's draw holds write_valid at 1 in the enable of the
# entry of segment 5, version 1, which then takes bits 63:0 of any write whose
# held address and way bit 0 select it. One lookup of the clear fails here
# too, because the simulator runs in four states and the held address is
# unknown until the first write.
PHASE_WRITE_MUTANT := $(PHASE_TEST)/survivor_112
PHASE_WRITE_MUTANT_TABLE := $(PHASE_WRITE_MUTANT)/src/rtl/bank/rdr_phase_table.sv
PHASE_WRITE_LINE := ^ERROR segment 5 version 1 after the [a-z]* write to address [0-9]* way [0-9]*: .*, as if the entry held the write's bits 63:0$$

test-phase-table-fails: test-phase-table-fails-112

.PHONY: test-phase-table-fails-112
test-phase-table-fails-112: $(GATED_SRC)/patched
	rm -rf $(PHASE_WRITE_MUTANT)
	mkdir -p $(PHASE_WRITE_MUTANT)/src
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(PHASE_WRITE_MUTANT)/src/
	sed -i 's/^\( *assign enable = \)write_valid \&\&/\1(write_valid || (segment == 5 \&\& version == 1)) \&\&/' \
		$(PHASE_WRITE_MUTANT_TABLE)
	! diff $(GATED_SRC)/rtl/bank/rdr_phase_table.sv $(PHASE_WRITE_MUTANT_TABLE)
	sed 's#^$(GATED_SRC)/#$(PHASE_WRITE_MUTANT)/src/#' tests/phase_table/files.f > $(PHASE_WRITE_MUTANT)/files.f
	! grep -q "^$(GATED_SRC)/" $(PHASE_WRITE_MUTANT)/files.f
	if PHASE_TABLE_FILES=$(PHASE_WRITE_MUTANT)/files.f tests/phase_table/run.sh > $(PHASE_WRITE_MUTANT)/test.log 2>&1; then \
		grep "^check " $(PHASE_WRITE_MUTANT)/test.log; echo "the phase table test passed with survivor 112 planted"; exit 1; fi
	grep "^check " $(PHASE_WRITE_MUTANT)/test.log
	grep "^check other-table writes: .*, [1-9][0-9]* mismatches, " $(PHASE_WRITE_MUTANT)/test.log > /dev/null
	grep -m 2 "$(PHASE_WRITE_LINE)" $(PHASE_WRITE_MUTANT)/test.log
	grep "^ERROR segment 5 version 1 written by instrument or permission writes: [1-9][0-9]* lookups read their bits 63:0$$" \
		$(PHASE_WRITE_MUTANT)/test.log
	@! grep "^ERROR" $(PHASE_WRITE_MUTANT)/test.log | grep -v "^ERROR segment 5 version 1[ :]" \
		|| { echo "the phase table test failed on more than survivor 112"; exit 1; }
	@echo "test-phase-table-fails-112: $$(grep -c "$(PHASE_WRITE_LINE)" $(PHASE_WRITE_MUTANT)/test.log) lookups after other-table writes name segment 5, version 1, and no other entry fails"
