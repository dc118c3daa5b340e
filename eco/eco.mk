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
