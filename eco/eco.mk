# ----------------------------------------------------------------------------
# eco.mk  Truncation-mode sources patched from the frozen RTL
# ----------------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl tb model tests design.json

.PHONY: eco-sources eco-sources-bad eco-test-model

# Applies the patches given as $(2) to the tree $(1), and fails on the
# first one that does not apply.
define apply_patches
	@for patch in $(2); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(1) -i $(CURDIR)/$$patch || \
	        { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
endef

# ---------------------------------------------------------------- patched copy
# The copy is rebuilt from scratch every time, so that a patch that no
# longer applies fails here rather than leaving a half-patched tree behind.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPY) $(ECO_SRC)/
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))

# A patch whose context no longer matches the frozen RTL must stop the copy.
eco-sources-bad:
	rm -rf $(ECO_DIR)/bad
	mkdir -p $(ECO_DIR)/bad
	cp -R $(ECO_COPY) $(ECO_DIR)/bad/
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-apply-bad > $(ECO_DIR)/bad.log 2>&1; then \
	    echo "ECO FAIL: the stale patch was applied"; exit 1; \
	elif grep -q "ECO FAIL: eco/cases/stale_context.patch does not apply" $(ECO_DIR)/bad.log; then \
	    echo "ECO PASS: the stale patch was refused"; \
	else \
	    echo "ECO FAIL: the stale patch failed for another reason (see $(ECO_DIR)/bad.log)"; exit 1; \
	fi

.PHONY: eco-apply-bad
eco-apply-bad:
	$(call apply_patches,$(ECO_DIR)/bad,eco/cases/stale_context.patch)

# ---------------------------------------------------------------- model tests
eco-test-model: eco-sources
	cd $(ECO_SRC) && python3 -m pytest -q tests

# ---------------------------------------------------------------- patch points
# The patched copy goes through the flow's own synthesis script, in a folder
# of its own because the script writes to build/rdo_periphery under the
# working folder.
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_CPUS     ?=
ECO_PIN      := $(if $(ECO_CPUS),taskset -c $(ECO_CPUS))
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/build/rdo_periphery/1_synth.v
ECO_RTL      := $(addprefix $(CURDIR)/$(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-synth eco-points eco-points-bad

eco-synth: eco-sources
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)/build/rdo_periphery
	cd $(ECO_SYNTH) && PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) STROBE_SLOTS=$(STROBE_SLOTS) RTL_FILES="$(ECO_RTL)" \
	    $(ECO_PIN) yosys -c $(CURDIR)/flow/synth.tcl -l synth.log > /dev/null

eco-points: eco-synth
	python3 eco/patch_points.py --rtl $(ECO_SRC)/rtl --netlist $(ECO_NETLIST)

# A netlist that has lost one kept name must fail the check.
eco-points-bad:
	sed -e 's/u_region\.eco_base_write_request /u_region.write_request_lost /g' $(ECO_NETLIST) > $(ECO_SYNTH)/lost_name.v
	@if python3 eco/patch_points.py --rtl $(ECO_SRC)/rtl --netlist $(ECO_SYNTH)/lost_name.v > $(ECO_SYNTH)/lost_name.txt 2>&1; then \
	    echo "PATCH POINTS FAIL: the lost name was not found"; exit 1; \
	elif grep -q "missing: g_region\[0\].u_region.eco_base_write_request$$" $(ECO_SYNTH)/lost_name.txt; then \
	    echo "PATCH POINTS PASS: the lost name was found"; \
	else \
	    cat $(ECO_SYNTH)/lost_name.txt; echo "PATCH POINTS FAIL: the check failed for another reason"; exit 1; \
	fi
