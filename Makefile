# ----------------------------------------------------------------------------
# Makefile  Tests, flow stages and sign-off of rdo_periphery
# ----------------------------------------------------------------------------

.DEFAULT_GOAL  := ci
SIGNOFF_CONFIG := signoff/rdo_periphery.toml

# installed tools
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------- the one setting
# STROBE_SLOTS is read from rtl/rdo_config_pkg.sv, which the RTL's defaults
# follow, so that every make fragment takes the same value. A value on the
# command line (a sizing run) overrides it for the flow's synthesis alone.
STROBE_SLOTS_SET := $(shell sed -n 's/^ *localparam int STROBE_SLOTS *= *\([0-9][0-9]*\);.*/\1/p' rtl/rdo_config_pkg.sv)
$(if $(filter 1,$(words $(STROBE_SLOTS_SET))),,$(error STROBE_SLOTS could not be read from rtl/rdo_config_pkg.sv))
STROBE_SLOTS ?= $(STROBE_SLOTS_SET)

# ---------------------------------------------------------------- flow stages and own checks
include flow/flow.mk
include checks/checks.mk
include checks/bench.mk
include formal/formal.mk
include formal/equiv.mk
include flow/power.mk

# ---------------------------------------------------------------- ECO revision
include eco/eco.mk
include eco/equiv.mk
include eco/bench.mk
include flow/eco/eco_flow.mk

# ---------------------------------------------------------------- continuous integration
# CI has two cores, and nearly every target uses one, so two run side by
# side. The flow runs in a make of its own, because one make would start
# every other ready target before each flow stage. Each target's output is
# printed whole when it ends, and a failure stops the run once the running
# targets have ended.
.PHONY: ci ci-targets ci-flow test-model function function-lock lock-listed-bad early

CI_JOBS ?= 2

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-targets

ci-targets: ci-flow function proofs-mutants proofs-mutants-bad eco-bench gating-equiv-fast gating-equiv-bad \
    eco-test-model eco-sources-bad eco-equiv-bad test-model lock-listed-bad check-xprop check-xprop-bad check-topmetal-bad check-die-edge-bad

ci-flow:
	$(MAKE) --no-print-directory check-scan-stitched flow-check early

test-model:
	python3 -m pytest -q tests

function: function-lock
	signoff run $(SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out build/signoff-function

# The lock runs on its own. The sign-off command cannot hold a lock item
# open, so a locked file revised ahead of its relock fails it. That
# difference alone, named by a 'lock:files PATH' row of signoff/pending, is
# a listed miss here.
function-lock:
	@mkdir -p build
	@signoff run $(SIGNOFF_CONFIG) --only lock --out build/signoff-lock > build/signoff-lock.log 2>&1; status=$$?; \
	cat build/signoff-lock.log; \
	[ $$status -eq 0 ] || python3 checks/lock_listed.py build/signoff-lock/report.json signoff/pending

lock-listed-bad:
	@for report in tests/cases/lock/*.json; do \
	    if python3 checks/lock_listed.py $$report signoff/pending; then echo "LOCK BAD FAIL: $$report passed"; exit 1; fi; \
	done; echo "LOCK BAD PASS: every bad report failed"

# The early run always includes the lock, whose listed difference is
# judged as in function-lock; every other check must pass.
early: $(FLOW_DIR)/3_place.odb
	@signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff-early > build/signoff-early.log 2>&1; \
	status=$$?; cat build/signoff-early.log; \
	[ $$status -eq 0 ] || python3 checks/lock_listed.py build/signoff-early/report.json signoff/pending

# ---------------------------------------------------------------- sign-off
# The whole run rebuilds both revisions to their GDS and views, signs each
# off and runs the project's checks on each, and the proofs beside them. The
# three branches run side by side once the base's final database is built,
# and -k lets each end even when another has failed.
.PHONY: signoff signoff-base signoff-eco signoff-proofs

signoff:
	$(MAKE) --no-print-directory -k -j3 signoff-base signoff-eco signoff-proofs

signoff-base: final views
	signoff run $(SIGNOFF_CONFIG) > build/signoff-base.log 2>&1; status=$$?; tail -1 build/signoff-base.log; \
	$(MAKE) --no-print-directory check-all > build/check-all-base.log 2>&1 || status=1; tail -1 build/check-all-base.log; \
	exit $$status

signoff-eco: eco-final eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) > build/signoff-eco.log 2>&1; status=$$?; tail -1 build/signoff-eco.log; \
	$(MAKE) --no-print-directory eco-check-all > build/check-all-eco.log 2>&1 || status=1; tail -1 build/check-all-eco.log; \
	exit $$status

# The proofs run in a make of their own with two jobs, and the bench's runs
# on the frozen and mutated RTL with them, eco-bench-bad among them, which
# CI leaves out. Sharing the three jobs of the whole run, the long bounded
# checks held every slot and the base flow waited behind them.
signoff-proofs:
	$(MAKE) --no-print-directory -k -j2 proofs-mutants proofs-mutants-bad proofs-slots proofs-port gating-equiv gating-equiv-bad eco-equiv eco-equiv-bad \
	    bench-test-mode-bad bench-reg-port-bad bench-shift-assert-bad bench-count-mutants bench-count-check-bad bench-ready-mutant eco-bench-bad
