# ----------------------------------------------------------------------------
# bench.mk  Testbench runs on the frozen and a mutated RTL
# ----------------------------------------------------------------------------

# The bench is built and run by build_bench and run_bench of eco/bench.mk,
# with the sign-off command's simulator options.
BENCH_DIR      := build/bench
BENCH_FROZEN   := 45a8bda

# The run is kept in a variable, because a comma in an argument of call
# would split it.
BENCH_TEST_MODE_RUN := test=regreset,seed=11

.PHONY: bench-test-mode-bad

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
