# ----------------------------------------------------------------------------
# bench.mk  Testbench runs on the frozen and a mutated RTL
# ----------------------------------------------------------------------------

# The bench is built and run by build_bench and run_bench of eco/bench.mk,
# with the sign-off command's simulator options.
BENCH_DIR      := build/bench
BENCH_FROZEN   := 45a8bda
BENCH_PREMEND  := 91fa6ce
BENCH_MUTATION := tests/cases/bench/count_bit7_selected.patch
BENCH_SLOTS    := tests/cases/bench/nine_strobe_slots.patch
BENCH_READY    := tests/cases/bench/ready_count_bit3.patch

# The runs below are kept in variables, because a comma in an argument of
# call would split it. STROBE_SLOTS comes from rtl/rdo_config_pkg.sv through
# the Makefile, and the entries are 0 to STROBE_SLOTS.
BENCH_ENTRIES       := $(shell seq 0 $(STROBE_SLOTS))
BENCH_TEST_MODE_RUN := test=regreset,seed=11
BENCH_COUNT_RUN     := test=bufferfull,seed=6,verilator+noassert
BENCH_COUNT_RUNS    := $(foreach slot,$(BENCH_ENTRIES),$(foreach region,0 1 2 3 4 5 6 7,$(BENCH_COUNT_RUN),count_slot=$(slot),count_region=$(region)))
BENCH_BUFFER_RUN    := test=bufferfull,seed=6
BENCH_SHORT_RUN     := $(BENCH_BUFFER_RUN),full_strobes=$(shell expr $(STROBE_SLOTS) + 2)
BENCH_READY_RUNS    := $(foreach region,0 1 2 3 4 5 6 7,$(BENCH_COUNT_RUN),ready_region=$(region))
BENCH_READY_NONE    := $(BENCH_COUNT_RUN),ready_region=-1
BENCH_PORT_RUN      := test=reset,seed=10,verilator+noassert
BENCH_SHIFT_RUN     := test=reset,seed=10

.PHONY: bench-test-mode-bad bench-count-mutants bench-count-check-bad bench-ready-mutant \
        bench-reg-port-bad bench-shift-assert-bad

# ---------------------------------------------------------------- test mode on the frozen RTL
# The frozen RTL opens every clock gate with test_mode, so a configuration
# register loads the write data of a read. Its run of regreset must fail on
# the test-mode register check, and on nothing else. The frozen commit's own
# design file lists its sources, and its STROBE_SLOTS default of 4 stands.
bench-test-mode-bad:
	@git cat-file -e $(BENCH_FROZEN)^{commit} 2> /dev/null || \
	    { echo "BENCH FAIL: commit $(BENCH_FROZEN) is not in this clone (a shallow clone needs git fetch --unshallow)"; exit 1; }
	rm -rf $(BENCH_DIR)/frozen-src
	mkdir -p $(BENCH_DIR)/frozen-src
	git archive $(BENCH_FROZEN) rtl design.json | tar -x -C $(BENCH_DIR)/frozen-src
	cp -R tb $(BENCH_DIR)/frozen-src/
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
# Bit 7 of one word count inverted at every load, the slot entry and region
# chosen by plusargs, in each of the 8 x (STROBE_SLOTS + 1) counts (72 at
# 8). Assertions are off, as in the sign-off mutant check, so the bench
# alone must catch each.
bench-count-mutants:
	rm -rf $(BENCH_DIR)/count-src
	mkdir -p $(BENCH_DIR)/count-src
	cp -R rtl tb design.json $(BENCH_DIR)/count-src/
	$(call apply_patches,$(BENCH_DIR)/count-src,$(BENCH_MUTATION))
	$(call build_bench,$(BENCH_DIR)/count-src,$(BENCH_DIR)/count)
	$(call run_bench,$(BENCH_DIR)/count-src,$(BENCH_DIR)/count,$(BENCH_COUNT_RUN))
	@mv $(BENCH_DIR)/count/results $(BENCH_DIR)/count/results.unmutated
	$(call run_bench,$(BENCH_DIR)/count-src,$(BENCH_DIR)/count,$(BENCH_COUNT_RUNS))
	@status=0; \
	grep -q '^PASS' $(BENCH_DIR)/count/results.unmutated || \
	    { echo "BENCH FAIL: $(BENCH_COUNT_RUN) fails with no count mutated"; status=1; }; \
	caught=$$(grep -c '^FAIL' $(BENCH_DIR)/count/results); \
	echo "BENCH: $$caught of $(words $(BENCH_COUNT_RUNS)) count mutants caught"; \
	if [ $$caught -ne $(words $(BENCH_COUNT_RUNS)) ]; then \
	    grep '^PASS' $(BENCH_DIR)/count/results | sed 's/^PASS /BENCH FAIL: not caught: /'; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "BENCH PASS: every count mutant fails $(BENCH_COUNT_RUN), which passes unmutated" || exit 1

# A bench that reads the entry count from STATUS passes with one more slot
# entry, so the bad case holds the run to STROBE_SLOTS + 2 strobes of the
# present value (plusarg full_strobes) on RTL patched to STROBE_SLOTS + 1.
# Every strobe then finds a slot, none takes the entry of the first again,
# and regions 0 and 1 of that entry are read while they still read the
# strobe. The run must fail on the word count check alone, and the same run
# without the limit must pass on the same RTL. A frame map held at nine
# entries would not fail, because it maps the tenth strobe to the entry of
# the first, so each of its 72 counts would be seen to drain.
bench-count-check-bad:
	rm -rf $(BENCH_DIR)/slots-src
	mkdir -p $(BENCH_DIR)/slots-src
	cp -R rtl tb design.json $(BENCH_DIR)/slots-src/
	$(call apply_patches,$(BENCH_DIR)/slots-src,$(BENCH_SLOTS))
	$(call build_bench,$(BENCH_DIR)/slots-src,$(BENCH_DIR)/slots)
	$(call run_bench,$(BENCH_DIR)/slots-src,$(BENCH_DIR)/slots,$(BENCH_BUFFER_RUN))
	@mv $(BENCH_DIR)/slots/results $(BENCH_DIR)/slots/results.whole
	$(call run_bench,$(BENCH_DIR)/slots-src,$(BENCH_DIR)/slots,$(BENCH_SHORT_RUN))
	@log=$(BENCH_DIR)/slots/run.$(BENCH_SHORT_RUN).log; \
	if ! grep -q '^PASS' $(BENCH_DIR)/slots/results.whole; then \
	    echo "BENCH FAIL: $(BENCH_BUFFER_RUN) fails with one more slot entry (see $(BENCH_DIR)/slots)"; exit 1; \
	elif ! grep -q '^FAIL' $(BENCH_DIR)/slots/results; then \
	    echo "BENCH FAIL: $(BENCH_SHORT_RUN) passed with one more slot entry"; exit 1; \
	elif ! grep -q '^BENCH FAIL at .*never held 128 words and drained' $$log; then \
	    echo "BENCH FAIL: $(BENCH_SHORT_RUN) did not fail on the word count check (see $$log)"; exit 1; \
	elif grep '^BENCH FAIL at' $$log | grep -q -v 'never held 128 words and drained' || grep -q -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "BENCH FAIL: $(BENCH_SHORT_RUN) failed on more than the word count check (see $$log)"; exit 1; \
	fi; \
	echo "BENCH PASS: with one more slot entry the word count check fails on $$(grep -c 'never held 128 words' $$log) counts:"; \
	sed -n 's/^BENCH FAIL at .*: word count of /  /p' $$log

# ---------------------------------------------------------------- ready count mutant
# Bit 3 of a region's ready_count increment stuck at 0, in the region that
# plusarg ready_region names (region 4 is the draw's). Once every slot entry
# is held behind the strobe that a region reads, its count passes 7, so the
# region drops STROBE_SLOTS strobe starts and the frame builder waits on it
# with busy high. Assertions are off, as in the sign-off mutant check. Each
# run must fail with a frame waiting on the mutated region, and the copy
# with no region chosen must pass.
bench-ready-mutant:
	rm -rf $(BENCH_DIR)/ready-src
	mkdir -p $(BENCH_DIR)/ready-src
	cp -R rtl tb design.json $(BENCH_DIR)/ready-src/
	$(call apply_patches,$(BENCH_DIR)/ready-src,$(BENCH_READY))
	$(call build_bench,$(BENCH_DIR)/ready-src,$(BENCH_DIR)/ready)
	$(call run_bench,$(BENCH_DIR)/ready-src,$(BENCH_DIR)/ready,$(BENCH_READY_NONE))
	@mv $(BENCH_DIR)/ready/results $(BENCH_DIR)/ready/results.unmutated
	$(call run_bench,$(BENCH_DIR)/ready-src,$(BENCH_DIR)/ready,$(BENCH_READY_RUNS))
	@status=0; \
	grep -q '^PASS' $(BENCH_DIR)/ready/results.unmutated || \
	    { echo "BENCH FAIL: $(BENCH_READY_NONE) fails with no region mutated"; status=1; }; \
	for run in $(BENCH_READY_RUNS); do \
	    log=$(BENCH_DIR)/ready/run.$$run.log; \
	    region=$${run##*=}; \
	    if grep -q "^PASS $$run$$" $(BENCH_DIR)/ready/results; then \
	        echo "BENCH FAIL: not caught: $$run"; status=1; \
	    elif ! grep -q "^BENCH FAIL at .*waits on region $$region," $$log; then \
	        echo "BENCH FAIL: $$run failed, but not waiting on region $$region (see $$log)"; status=1; \
	    else \
	        echo "caught in region $$region: $$(grep -m 1 "waits on region $$region," $$log | sed 's/^BENCH FAIL at //')"; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "BENCH PASS: the ready count mutant fails $(BENCH_COUNT_RUN) in each of regions 0 to 7" || exit 1

# ---------------------------------------------------------------- register port and shift on older RTL
# $(BENCH_PREMEND)'s rtl/ and design.json with the present bench, copied to
# $(1) and built into $(2).
define build_premend
	@git cat-file -e $(BENCH_PREMEND)^{commit} 2> /dev/null || \
	    { echo "BENCH FAIL: commit $(BENCH_PREMEND) is not in this clone (a shallow clone needs git fetch --unshallow)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(BENCH_PREMEND) rtl design.json | tar -x -C $(1)
	cp -R tb $(1)/
	$(call build_bench,$(1),$(2))
endef

# That RTL keeps the acknowledge of an access cut by rst_n past the reset. Run
# test=reset must fail in both register port checks, at reg_clk 100 ns and in
# test mode, and on nothing else. Assertions are off, so that the shift
# sequence ahead of them runs through.
bench-reg-port-bad:
	$(call build_premend,$(BENCH_DIR)/port-src,$(BENCH_DIR)/port)
	$(call run_bench,$(BENCH_DIR)/port-src,$(BENCH_DIR)/port,$(BENCH_PORT_RUN))
	@log=$(BENCH_DIR)/port/run.$(BENCH_PORT_RUN).log; \
	if ! grep -q '^FAIL' $(BENCH_DIR)/port/results; then \
	    echo "BENCH FAIL: $(BENCH_PORT_RUN) passed on the RTL of $(BENCH_PREMEND)"; exit 1; \
	elif ! grep -q '^BENCH FAIL at .*: port at reg_clk 100 ns, ' $$log; then \
	    echo "BENCH FAIL: $(BENCH_PORT_RUN) did not fail the register port check at reg_clk 100 ns (see $$log)"; exit 1; \
	elif ! grep -q '^BENCH FAIL at .*: port in test mode, ' $$log; then \
	    echo "BENCH FAIL: $(BENCH_PORT_RUN) did not fail the register port check in test mode (see $$log)"; exit 1; \
	elif grep '^BENCH FAIL at' $$log | grep -q -v -e ': port at reg_clk 100 ns, ' -e ': port in test mode, ' || \
	     grep -q -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "BENCH FAIL: $(BENCH_PORT_RUN) failed on more than the register port checks (see $$log)"; exit 1; \
	fi; \
	echo "BENCH PASS: the RTL of $(BENCH_PREMEND) fails both register port checks alone:"; \
	sed -n 's/^BENCH FAIL at [^:]*: /  /p' $$log

# With every assertion enabled in shift, read_when_empty fires on that RTL in
# the shift sequence of run test=reset, which comes before the register port
# checks. The run must stop on that assertion, with no failure of the bench
# before it.
bench-shift-assert-bad:
	$(call build_premend,$(BENCH_DIR)/shift-src,$(BENCH_DIR)/shift)
	$(call run_bench,$(BENCH_DIR)/shift-src,$(BENCH_DIR)/shift,$(BENCH_SHIFT_RUN))
	@log=$(BENCH_DIR)/shift/run.$(BENCH_SHIFT_RUN).log; \
	if ! grep -q '^FAIL' $(BENCH_DIR)/shift/results; then \
	    echo "BENCH FAIL: $(BENCH_SHIFT_RUN) passed on the RTL of $(BENCH_PREMEND)"; exit 1; \
	elif ! grep -q 'Assertion failed in .*\.u_buffer\.read_when_empty' $$log; then \
	    echo "BENCH FAIL: $(BENCH_SHIFT_RUN) did not fail on read_when_empty (see $$log)"; exit 1; \
	elif grep -q '^BENCH FAIL' $$log || grep 'Assertion failed' $$log | grep -q -v '\.read_when_empty'; then \
	    echo "BENCH FAIL: $(BENCH_SHIFT_RUN) failed on more than read_when_empty (see $$log)"; exit 1; \
	fi; \
	echo "BENCH PASS: the RTL of $(BENCH_PREMEND) fails the shift sequence on an assertion:"; \
	grep 'Assertion failed' $$log | sed 's/^/  /'
