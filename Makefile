# ----------------------------------------------------------------------------
# Makefile  Tests, flow stages and sign-off of rdo_periphery
# ----------------------------------------------------------------------------

.DEFAULT_GOAL  := ci
SIGNOFF_CONFIG := signoff/rdo_periphery.toml

# installed tools
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------- flow stages and own checks
include flow/flow.mk
include checks/checks.mk
include formal/formal.mk

# ---------------------------------------------------------------- ECO revision
include eco/eco.mk
include eco/equiv.mk
include eco/bench.mk
include flow/eco/eco_flow.mk

# ---------------------------------------------------------------- continuous integration
.PHONY: ci test-model function early

ci: test-model function proofs-mutants proofs-mutants-bad eco-test-model eco-sources-bad eco-equiv-bad eco-bench eco-bench-bad \
    check-xprop check-xprop-bad check-topmetal-bad check-die-edge-bad flow-check early

test-model:
	python3 -m pytest -q tests

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb --out build/signoff-early

# ---------------------------------------------------------------- sign-off
# The whole run rebuilds every stage to the GDS, runs the sign-off command
# and then the project's own checks, and fails if either fails.
.PHONY: signoff

signoff: final views
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) --no-print-directory check-all || status=1; \
	exit $$status
