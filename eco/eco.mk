# ----------------------------------------------------------------------------
# eco.mk  Truncation-mode sources patched from the frozen RTL
# ----------------------------------------------------------------------------

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl tb model tests design.json

.PHONY: eco-sources eco-sources-bad eco-test-model eco-equiv eco-equiv-bad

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

# ---------------------------------------------------------------- equivalence with the mode at 0
EQUIV_DEPTH ?= 10
EQUIV_UNITS := region_unit strobe_manager frame_builder
EQUIV_CPUS  ?=
EQUIV_PIN   := $(if $(EQUIV_CPUS),taskset -c $(EQUIV_CPUS))

eco-equiv: eco-sources
	@status=0; \
	for unit in $(EQUIV_UNITS); do \
	    $(EQUIV_PIN) eco/equiv.sh $$unit $(EQUIV_DEPTH) $(ECO_DIR)/equiv || status=1; \
	done; \
	exit $$status

# The busy register must differ once the mode is tied to 1.
eco-equiv-bad: eco-sources
	@if $(EQUIV_PIN) eco/equiv.sh strobe_manager 6 $(ECO_DIR)/equiv_bad 1 | tee $(ECO_DIR)/equiv_bad.txt | grep -q "^EQUIV FAIL: strobe_manager differs"; then \
	    echo "EQUIV PASS: the mode tied to 1 was told apart from the frozen strobe_manager"; \
	else \
	    cat $(ECO_DIR)/equiv_bad.txt; echo "EQUIV FAIL: the mode tied to 1 was not told apart"; exit 1; \
	fi
