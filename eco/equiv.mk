# ----------------------------------------------------------------------------
# equiv.mk  ECO with the mode at 0 against the base RTL
# ----------------------------------------------------------------------------

EQUIV_DIR         := build/equiv
EQUIV_CPUS        ?=
EQUIV_PIN         := $(if $(EQUIV_CPUS),taskset -c $(EQUIV_CPUS))
EQUIV_CHECK_UNITS := region_unit strobe_manager reg_file frame_builder rdo_periphery
EQUIV_CHECK_TASKS := bmc prove
EQUIV_CHECKS      := $(foreach unit,$(EQUIV_CHECK_UNITS),$(foreach task,$(EQUIV_CHECK_TASKS),equiv-$(unit)-$(task)))
EQUIV_CHECKS      += equiv-region_marker-prove equiv-strobe_manager-reach
EQUIV_BAD_CASE    := tests/cases/eco/busy_mode_inverted.patch
EQUIV_PACKAGE_BAD := tests/cases/eco/config_package_changed.patch
BASE_MODULES    := clock_gate|cluster_builder|frame_builder|rdo_periphery|reg_file|reg_port|region_arbiter|region_buffer|region_unit|reset_sync|sram_2p_256x16|strobe_manager|sync_2ff

.PHONY: eco-equiv eco-equiv-bad eco-equiv-tree equiv-package-tree $(EQUIV_CHECKS)

# ---------------------------------------------------------------- check trees
# Both revisions are read into one design, so the base modules take the
# prefix base_ in a copy of rtl/. The package of STROBE_SLOTS is read once
# by both, and the ECO copy must leave it as it is. $(1) is the tree, $(2)
# the ECO RTL.
define equiv_tree
	rm -rf $(1)
	mkdir -p $(1)
	for source in rtl/*.sv; do \
	    [ $$(basename $$source .sv) = $(CONFIG_PACKAGE) ] && continue; \
	    sed -E 's/\<($(BASE_MODULES))\>/base_\1/g' $$source > $(1)/base_$$(basename $$source) || exit 1; \
	done
	@cmp -s rtl/$(CONFIG_PACKAGE).sv $(2)/$(CONFIG_PACKAGE).sv || \
	    { echo "EQUIV FAIL: the ECO copy of $(CONFIG_PACKAGE).sv differs from rtl/"; exit 1; }
	cp $(2)/*.sv eco/equiv/*.sv eco/equiv/*.v eco/equiv/*.sby $(1)/
endef

# sby returns 0 only for the expected answer, so a failed, undecided or
# broken check stops the target, and a cover that is not reached fails.
# $(1) tree, $(2) unit, $(3) task.
define run_check
	@cd $(1) && $(EQUIV_PIN) sby -f $(2).sby $(3) > $(2)_$(3).out 2>&1; status=$$?; \
	    elapsed=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: //p' $(2)_$(3)/logfile.txt 2>/dev/null); \
	    reached=$$(sed -n 's/.*reached cover statement \([^ ]*\) .* step \([0-9]*\)$$/, \1 at step \2/p' $(2)_$(3)/logfile.txt 2>/dev/null | tr -d '\n'); \
	    if [ $$status -eq 0 ]; then \
	        echo "EQUIV $(2) $(3) PASS in $$elapsed$$reached"; \
	    else \
	        echo "EQUIV $(2) $(3) FAIL: $$(cat $(2)_$(3)/status 2>/dev/null || echo no status) (see $(1)/$(2)_$(3)/logfile.txt)"; exit 1; \
	    fi
endef

eco-equiv-tree: eco-sources
	$(call equiv_tree,$(EQUIV_DIR)/eco,$(ECO_SRC)/rtl)

# ---------------------------------------------------------------- checks
# make -j2 runs two checks at a time.
$(EQUIV_CHECKS): equiv-%: eco-equiv-tree
	$(call run_check,$(EQUIV_DIR)/eco,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

eco-equiv: $(EQUIV_CHECKS)
	@echo "EQUIV PASS: $(words $(EQUIV_CHECKS)) checks"

# ---------------------------------------------------------------- bad cases
# The ECO copy with the inverted busy gate must fail the strobe manager's
# bounded check, on busy. An ECO copy that changes the package of
# STROBE_SLOTS must stop the tree.
eco-equiv-bad: eco-sources
	rm -rf $(EQUIV_DIR)/package_bad
	mkdir -p $(EQUIV_DIR)/package_bad
	cp -R $(ECO_SRC)/rtl $(EQUIV_DIR)/package_bad/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(EQUIV_DIR)/package_bad -i $(CURDIR)/$(EQUIV_PACKAGE_BAD) || \
	    { echo "EQUIV FAIL: $(EQUIV_PACKAGE_BAD) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-package-tree > $(EQUIV_DIR)/package_bad.log 2>&1; then \
	    echo "EQUIV FAIL: the tree took an ECO copy that changes the package"; exit 1; \
	elif grep -q "EQUIV FAIL: the ECO copy of rdo_config_pkg.sv differs from rtl/" $(EQUIV_DIR)/package_bad.log; then \
	    echo "EQUIV PASS: the tree refuses an ECO copy that changes the package"; \
	else \
	    echo "EQUIV FAIL: the package case failed for another reason (see $(EQUIV_DIR)/package_bad.log)"; exit 1; \
	fi
	$(call equiv_tree,$(EQUIV_DIR)/bad,$(ECO_SRC)/rtl)
	patch -p2 --batch --forward --no-backup-if-mismatch -s -d $(EQUIV_DIR)/bad -i $(CURDIR)/$(EQUIV_BAD_CASE) || \
	    { echo "EQUIV FAIL: $(EQUIV_BAD_CASE) does not apply"; exit 1; }
	@cd $(EQUIV_DIR)/bad && $(EQUIV_PIN) sby -f strobe_manager.sby bmc > strobe_manager_bmc.out 2>&1; \
	    if [ "$$(cat strobe_manager_bmc/status 2>/dev/null | cut -d' ' -f1)" != FAIL ]; then \
	        echo "EQUIV FAIL: the bad case was not caught (see $(EQUIV_DIR)/bad/strobe_manager_bmc/logfile.txt)"; exit 1; \
	    elif grep -q "failed assertion equiv_strobe_manager.busy_equal" strobe_manager_bmc/logfile.txt; then \
	        echo "EQUIV PASS: the inverted busy gate fails the strobe manager check on busy"; \
	    else \
	        echo "EQUIV FAIL: the bad case failed for another reason (see $(EQUIV_DIR)/bad/strobe_manager_bmc/logfile.txt)"; exit 1; \
	    fi

equiv-package-tree:
	$(call equiv_tree,$(EQUIV_DIR)/package_bad/tree,$(EQUIV_DIR)/package_bad/rtl)
