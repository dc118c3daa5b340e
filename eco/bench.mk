# ----------------------------------------------------------------------------
# bench.mk  Testbench runs of the truncation-mode revision
# ----------------------------------------------------------------------------

ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_FROZEN_SRC := $(ECO_DIR)/frozen
ECO_BAD_DIR    := $(ECO_DIR)/bench-bad
ECO_PERIOD_NS  := 7.518
ECO_RUN_LIMIT  := 40

# On the frozen RTL a run with the mode on can hold busy until its own
# watchdog, a million cycles in, which takes 47 s on an idle core.
ECO_BAD_RUN_LIMIT := 150

.PHONY: eco-bench eco-bench-bad eco-tb-patch

# ---------------------------------------------------------------- sources and runs
# Design and bench files as the copy's own design file lists them. That file names them from
# the project's root, where the sign-off command reads them, so the copy's path is taken off
# to build a copy in its own folder.
ECO_LISTED    := build/eco/src
ECO_FILE_LIST := python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(f.removeprefix("$(ECO_LISTED)/") for f in d["files"] + d["bench"]["files"]))'

# runs as a design file lists them, named as the sign-off command names them
ECO_RUN_NAMES := python3 -c 'import json, sys; print(" ".join(",".join(a.lstrip("+") for a in p.split()) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))'
ECO_BASE_RUNS := $(shell $(ECO_RUN_NAMES) design.json)

# runs that signoff/pending lists as open bench items, by their sign-off names
ECO_LISTED_RUNS := $(shell sed -n 's|^[^ ]*:bench:run/\([^ ]*\).*|\1|p' signoff/pending)

ECO_MODE_RUNS := test=truncstart,seed=21 \
                 test=trunclevel,seed=22 \
                 test=truncbusy,seed=23 \
                 test=truncmode,seed=24 \
                 test=truncroom,seed=25 \
                 test=truncfault,seed=26,recovery=random \
                 test=truncreset,seed=27 \
                 test=truncrandom,seed=28,recovery=random \
                 test=truncworkload,seed=29,level=40 \
                 test=truncation_empty_strobes,seed=30 \
                 test=truncation_level_edges,seed=31 \
                 test=truncation_start_drain,seed=32 \
                 test=truncation_id_codes,seed=33 \
                 test=truncation_flag_after_mode_clear,seed=34 \
                 test=truncation_high_level,seed=35 \
                 test=truncation_stop_level,seed=36 \
                 test=truncation_start_above_stop,seed=38 \
                 test=mask_at_grant,seed=39

# Runs that pass on the frozen RTL too. With ALMOST_FULL above 252 the mode changes nothing,
# and the mask test keeps the mode off.
ECO_SAME_RUNS := test=truncation_high_level,seed=35 \
                 test=mask_at_grant,seed=39

# A level that truncates must make the comparison with the mode off fail.
ECO_HIGH_BAD  := test=truncation_high_level,seed=37,high_level=200

# kit models of the SRAM and of the clock-gate cell
ECO_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# Same simulator options as the sign-off command's bench check. The bench's
# main process is one coroutine of about 180,000 lines, on which gcc -O1
# takes ten minutes and -O0 half a minute. The C++ is therefore split into
# files of at most 5,000 statements, so that the coroutine stands nearly
# alone, and eco/bench_compile.mk compiles it at -O0 and every other file at
# -O1 as sign-off does. The runs take as long as with every file at -O1.
ECO_VERILATOR := verilator --binary --timing --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                 --output-groups 2 --output-split-cfuncs 1000 --top-module rdo_periphery_tb \
                 -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
                 --output-split 5000 -MAKEFLAGS "-f $(CURDIR)/eco/bench_compile.mk"

# ---------------------------------------------------------------- build and run
# Builds the bench of the tree $(1) into $(2).
define build_bench
	rm -rf $(2)
	mkdir -p $(2)
	cd $(1) && $(ECO_VERILATOR) --Mdir $(CURDIR)/$(2)/obj -o bench $(ECO_KIT_MODELS) \
	    $$($(ECO_FILE_LIST)) > $(CURDIR)/$(2)/build.log 2>&1 || \
	    { echo "ECO BENCH FAIL: the bench does not build (see $(2)/build.log)"; exit 1; }
endef

# Runs $(3) from the tree $(1) with the bench in $(2), each within $(4) seconds or else
# ECO_RUN_LIMIT, and writes PASS or FAIL for each run
# into $(2)/results. A run passes when it exits cleanly within the limit, its last line of
# its own is BENCH PASS and no line reports a failure. A run of the patched design file
# can join several tests, which it names with '+'.
define run_bench
	@rm -f $(2)/results
	@for run in $(3); do \
	    log=$(2)/run.$$run.log; \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    ( cd $(1) && timeout $(or $(4),$(ECO_RUN_LIMIT)) $(CURDIR)/$(2)/obj/bench +verilator+seed+1 $$args \
	        +period_ns=$(ECO_PERIOD_NS) ) > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	       ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    echo "$$verdict $$run" >> $(2)/results; \
	    printf '%-5s %-40s %s\n' "$$verdict" "$$run" "$$(grep -h -e '^FIGURE [a-z_]*words' -e '^BENCH FAIL' $$log | head -n 2 | tr '\n' ' ')"; \
	done
endef

# ---------------------------------------------------------------- patched revision
# Every base run with the mode off, every run with the mode on and every run of the
# patched design file must pass, or fail and be listed in signoff/pending, and the
# comparison at a level that truncates must fail. The pattern 'none' keeps grep's
# list of patterns from being empty when nothing is listed.
eco-bench: eco-sources
	@test -n "$(ECO_BASE_RUNS)" || { echo "ECO BENCH FAIL: no base runs read from design.json"; exit 1; }
	$(call build_bench,$(ECO_SRC),$(ECO_BENCH_DIR))
	$(call run_bench,$(ECO_SRC),$(ECO_BENCH_DIR),$(ECO_BASE_RUNS) $(ECO_MODE_RUNS) $$($(ECO_RUN_NAMES) $(ECO_SRC)/design.json))
	@expected=$$(echo $(ECO_BASE_RUNS) $(ECO_MODE_RUNS) $$($(ECO_RUN_NAMES) $(ECO_SRC)/design.json) | wc -w); \
	listed=$$(grep '^FAIL' $(ECO_BENCH_DIR)/results | awk '{print $$2}' | grep -x -F -e none $(foreach run,$(ECO_LISTED_RUNS),-e $(run)) | wc -l); \
	failed=$$(grep -c '^FAIL' $(ECO_BENCH_DIR)/results); \
	for run in $(ECO_LISTED_RUNS); do \
	    grep -q "^FAIL $$run$$" $(ECO_BENCH_DIR)/results && echo "ECO BENCH LISTED: $$run fails, open in signoff/pending"; \
	done; \
	if [ $$failed -ne $$listed ] || [ $$(( $$(grep -c '^PASS' $(ECO_BENCH_DIR)/results) + listed )) -ne $$expected ]; then \
	    echo "ECO BENCH FAIL: $$(( failed - listed )) runs failed that are not listed (logs in $(ECO_BENCH_DIR))"; exit 1; \
	fi; \
	echo "ECO BENCH PASS: $$(grep -c '^PASS' $(ECO_BENCH_DIR)/results) runs, $$listed listed"
	$(call run_bench,$(ECO_SRC),$(ECO_BENCH_DIR),$(ECO_HIGH_BAD))
	@if ! grep -q '^FAIL' $(ECO_BENCH_DIR)/results || ! grep -q 'with the mode on differ' $(ECO_BENCH_DIR)/run.$(ECO_HIGH_BAD).log; then \
	    echo "ECO BENCH FAIL: the comparison at ALMOST_FULL 200 did not fail"; exit 1; \
	fi; \
	echo "ECO BENCH PASS: the comparison at ALMOST_FULL 200 failed as it must"

# ---------------------------------------------------------------- bad case
# The same bench on the frozen RTL, where CONTROL bit 0 does nothing. Every run with the
# mode on must fail on a check of frames or busy, not only on the CONTROL read-back, except
# the runs that pass on the frozen RTL too. The base runs must pass, except
# regreset, which expects CONTROL bit 0 to read back.
eco-bench-bad:
	@test -n "$(ECO_BASE_RUNS)" || { echo "ECO BENCH FAIL: no base runs read from design.json"; exit 1; }
	rm -rf $(ECO_FROZEN_SRC)
	mkdir -p $(ECO_FROZEN_SRC)
	cp -R $(ECO_COPY) $(ECO_FROZEN_SRC)/
	$(call apply_patches,$(ECO_FROZEN_SRC),$(filter-out eco/rtl.patch,$(ECO_PATCHES)))
	$(call build_bench,$(ECO_FROZEN_SRC),$(ECO_BAD_DIR))
	$(call run_bench,$(ECO_FROZEN_SRC),$(ECO_BAD_DIR),$(ECO_BASE_RUNS) $(ECO_MODE_RUNS),$(ECO_BAD_RUN_LIMIT))
	@status=0; \
	for run in $(ECO_SAME_RUNS); do \
	    grep -q "^PASS $$run$$" $(ECO_BAD_DIR)/results || \
	        { echo "ECO BENCH FAIL: $$run failed on the frozen RTL"; status=1; }; \
	done; \
	for run in $(filter-out $(ECO_SAME_RUNS),$(ECO_MODE_RUNS)); do \
	    if grep -q "^PASS $$run$$" $(ECO_BAD_DIR)/results; then \
	        echo "ECO BENCH FAIL: $$run passed on the frozen RTL"; status=1; \
	    elif ! grep '^BENCH FAIL at' $(ECO_BAD_DIR)/run.$$run.log | grep -q -v -e '(0a) reads' -e 'register 0a reads'; then \
	        echo "ECO BENCH FAIL: $$run failed on the frozen RTL only at the CONTROL read-back"; status=1; \
	    fi; \
	done; \
	for run in $(filter-out test=regreset%,$(ECO_BASE_RUNS)); do \
	    grep -q "^PASS $$run$$" $(ECO_BAD_DIR)/results || \
	        { echo "ECO BENCH FAIL: base run $$run failed on the frozen RTL"; status=1; }; \
	done; \
	regreset=$(ECO_BAD_DIR)/run.$(filter test=regreset%,$(ECO_BASE_RUNS)).log; \
	if ! grep '^BENCH FAIL at' $$regreset | grep -q -e '(0a) reads' -e 'register 0a reads' || \
	   grep '^BENCH FAIL at' $$regreset | grep -q -v -e '(0a) reads' -e 'register 0a reads'; then \
	    echo "ECO BENCH FAIL: regreset did not fail at the CONTROL read-back alone"; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "ECO BENCH PASS: the mode-on runs fail on the frozen RTL" || exit 1

# ---------------------------------------------------------------- bench patch
# The patch is written from the bench and design file in the patched copy, after they
# have been edited there, against the frozen ones.
eco-tb-patch:
	rm -rf $(ECO_DIR)/diff
	mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	cp -R tb design.json $(ECO_DIR)/diff/a/
	cp -R $(ECO_SRC)/tb $(ECO_SRC)/design.json $(ECO_DIR)/diff/b/
	cd $(ECO_DIR)/diff && diff -ruN a b > patch; test $$? -eq 1
	sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' $(ECO_DIR)/diff/patch > eco/tb.patch
