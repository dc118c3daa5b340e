# ----------------------------------------------------------------------------
# bench.mk  Testbench runs on the frozen and a mutated RTL
# ----------------------------------------------------------------------------

# The bench is built and run by build_bench and run_bench of eco/bench.mk,
# with the sign-off command's simulator options.
BENCH_DIR      := build/bench
BENCH_FROZEN   := 45a8bda
BENCH_LOCKED   := d11d67d
BENCH_MUTATION := tests/cases/bench/count_bit7_selected.patch
BENCH_SLOTS    := tests/cases/bench/five_strobe_slots.patch

# The runs below are kept in variables, because a comma in an argument of
# call would split it.
BENCH_TEST_MODE_RUN := test=regreset,seed=11
BENCH_COUNT_RUN     := test=bufferfull,seed=6,verilator+noassert
BENCH_COUNT_RUNS    := $(foreach slot,0 1 2 3 4,$(foreach region,0 1 2 3 4 5 6 7,$(BENCH_COUNT_RUN),count_slot=$(slot),count_region=$(region)))
BENCH_BUFFER_RUN    := test=bufferfull,seed=6

.PHONY: bench-test-mode-bad bench-count-mutants bench-count-check-bad

# ---------------------------------------------------------------- test mode on the frozen RTL
# The frozen RTL opens every clock gate with test_mode, so a configuration
# register loads the write data of a read. Its run of regreset must fail on
# the test-mode register check, and on nothing else.
bench-test-mode-bad:
	@git cat-file -e $(BENCH_FROZEN)^{commit} 2> /dev/null || \
	    { echo "BENCH FAIL: commit $(BENCH_FROZEN) is not in this clone (a shallow clone needs git fetch --unshallow)"; exit 1; }
	rm -rf $(BENCH_DIR)/frozen-src
	mkdir -p $(BENCH_DIR)/frozen-src
	git archive $(BENCH_FROZEN) rtl | tar -x -C $(BENCH_DIR)/frozen-src
	cp -R tb design.json $(BENCH_DIR)/frozen-src/
	$(call build_bench,$(BENCH_DIR)/frozen-src,$(BENCH_DIR)/frozen)
	$(call run_bench,$(BENCH_DIR)/frozen-src,$(BENCH_DIR)/frozen,$(BENCH_TEST_MODE_RUN))
	@log=$(BENCH_DIR)/frozen/run.$(BENCH_TEST_MODE_RUN).log; \
	if ! grep -q '^FAIL' $(BENCH_DIR)/frozen/results; then \
	    echo "BENCH FAIL: $(BENCH_TEST_MODE_RUN) passed on the frozen RTL of $(BENCH_FROZEN)"; exit 1; \
	elif ! grep '^BENCH FAIL at' $$log | grep -q 'in test mode, expected'; then \
	    echo "BENCH FAIL: $(BENCH_TEST_MODE_RUN) did not fail on the test-mode check (see $$log)"; exit 1; \
	elif grep '^BENCH FAIL at' $$log | grep -q -v 'in test mode, expected' || grep -q -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "BENCH FAIL: $(BENCH_TEST_MODE_RUN) failed on more than the test-mode check (see $$log)"; exit 1; \
	fi; \
	echo "BENCH PASS: the frozen RTL of $(BENCH_FROZEN) fails the test-mode check alone"

# ---------------------------------------------------------------- word count mutant
# Bit 7 of one word count inverted at every load, the slot and region chosen
# by plusargs, in each of the 40 counts at STROBE_SLOTS = 4. Assertions are
# off, as in the sign-off mutant check, so the bench alone must catch each.
# The bench of commit $(BENCH_LOCKED) runs the same copies for comparison,
# and its verdicts are printed but not judged.
bench-count-mutants:
	rm -rf $(BENCH_DIR)/count-src $(BENCH_DIR)/count-locked-src
	mkdir -p $(BENCH_DIR)/count-src $(BENCH_DIR)/count-locked-src
	cp -R rtl tb design.json $(BENCH_DIR)/count-src/
	$(call apply_patches,$(BENCH_DIR)/count-src,$(BENCH_MUTATION))
	cp -R $(BENCH_DIR)/count-src/rtl design.json $(BENCH_DIR)/count-locked-src/
	git archive $(BENCH_LOCKED) tb | tar -x -C $(BENCH_DIR)/count-locked-src
	$(call build_bench,$(BENCH_DIR)/count-src,$(BENCH_DIR)/count)
	$(call build_bench,$(BENCH_DIR)/count-locked-src,$(BENCH_DIR)/count-locked)
	$(call run_bench,$(BENCH_DIR)/count-locked-src,$(BENCH_DIR)/count-locked,$(BENCH_COUNT_RUNS))
	@mv $(BENCH_DIR)/count-locked/results $(BENCH_DIR)/count-locked/results.mutants
	$(call run_bench,$(BENCH_DIR)/count-src,$(BENCH_DIR)/count,$(BENCH_COUNT_RUN))
	@mv $(BENCH_DIR)/count/results $(BENCH_DIR)/count/results.unmutated
	$(call run_bench,$(BENCH_DIR)/count-src,$(BENCH_DIR)/count,$(BENCH_COUNT_RUNS))
	@status=0; \
	grep -q '^PASS' $(BENCH_DIR)/count/results.unmutated || \
	    { echo "BENCH FAIL: $(BENCH_COUNT_RUN) fails with no count mutated"; status=1; }; \
	caught=$$(grep -c '^FAIL' $(BENCH_DIR)/count/results); \
	locked=$$(grep -c '^FAIL' $(BENCH_DIR)/count-locked/results.mutants); \
	echo "BENCH: the bench of $(BENCH_LOCKED) catches $$locked of $(words $(BENCH_COUNT_RUNS)) count mutants, this bench $$caught"; \
	if [ $$caught -ne $(words $(BENCH_COUNT_RUNS)) ]; then \
	    grep '^PASS' $(BENCH_DIR)/count/results | sed 's/^PASS /BENCH FAIL: not caught: /'; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "BENCH PASS: every count mutant fails $(BENCH_COUNT_RUN), which passes unmutated" || exit 1

# With one more slot entry the six strobes of the run reach slot 0 once, in
# the first of them, when the frame builder reaches regions 0 and 1 before
# they have ended that strobe. The run must fail on the word count check.
bench-count-check-bad:
	rm -rf $(BENCH_DIR)/slots-src
	mkdir -p $(BENCH_DIR)/slots-src
	cp -R rtl tb design.json $(BENCH_DIR)/slots-src/
	$(call apply_patches,$(BENCH_DIR)/slots-src,$(BENCH_SLOTS))
	$(call build_bench,$(BENCH_DIR)/slots-src,$(BENCH_DIR)/slots)
	$(call run_bench,$(BENCH_DIR)/slots-src,$(BENCH_DIR)/slots,$(BENCH_BUFFER_RUN))
	@log=$(BENCH_DIR)/slots/run.$(BENCH_BUFFER_RUN).log; \
	if ! grep -q '^FAIL' $(BENCH_DIR)/slots/results; then \
	    echo "BENCH FAIL: $(BENCH_BUFFER_RUN) passed with six slot entries"; exit 1; \
	elif ! grep -q '^BENCH FAIL at .*never held 128 words and drained' $$log; then \
	    echo "BENCH FAIL: $(BENCH_BUFFER_RUN) failed with six slot entries, but not on the word count check (see $$log)"; exit 1; \
	fi; \
	echo "BENCH PASS: with six slot entries the word count check fails: $$(grep -c 'never held 128 words' $$log) counts missed"
