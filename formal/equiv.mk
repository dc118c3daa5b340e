# ----------------------------------------------------------------------------
# equiv.mk  Clock-gated units against the frozen RTL
# ----------------------------------------------------------------------------

GATING_DIR      := build/gating
GATING_RTL      ?= rtl
GATING_FROZEN   := 45a8bda
GATING_CPUS     ?=
GATING_PIN      := $(if $(GATING_CPUS),taskset -c $(GATING_CPUS))
GATING_BAD_CASE := tests/cases/gating/read_pointer_on_write.patch
GATING_PACKAGE_BAD := tests/cases/gating/config_package_extra.patch
GATING_UNITS    := clock_gate cluster_builder region_buffer region_unit strobe_manager reg_file frame_builder rdo_periphery
GATING_WITHIN   := region_arbiter
GATING_MENDED   := reg_port

# Each unit has a bounded check (bmc) and an induction proof (prove), and
# the units with the longest event chains a cover (reach) that confirms
# their bounded depth. The fast checks also run in CI.
GATING_FAST   := gating-clock_gate-bmc gating-clock_gate-prove \
                 gating-reg_file-bmc gating-reg_file-prove \
                 gating-frame_builder-prove \
                 gating-region_buffer-bmc gating-region_buffer-prove \
                 gating-cluster_builder-bmc gating-cluster_builder-prove gating-cluster_builder-reach \
                 gating-strobe_manager-prove gating-strobe_manager-reach \
                 gating-region_unit-prove gating-region_unit-reach \
                 gating-rdo_periphery-prove
GATING_SLOW   := gating-strobe_manager-bmc gating-region_unit-bmc gating-rdo_periphery-bmc gating-frame_builder-bmc
GATING_CHECKS := $(GATING_FAST) $(GATING_SLOW)

.PHONY: gating-equiv gating-equiv-fast gating-equiv-bad gating-equiv-tree gating-package-tree $(GATING_CHECKS)

# ---------------------------------------------------------------- check trees
# The frozen RTL comes from its commit, not from the working tree, and its
# modules take the prefix base_ so that both revisions read into one design.
# Every other file of rtl/ must equal its frozen text, so that no change
# goes unchecked. A unit of GATING_WITHIN is checked inside its parent's
# check (the arbiter in region_unit's). The package of STROBE_SLOTS is newer
# than the frozen RTL and is exempt, provided that it declares nothing else.
# Both revisions then read the one value, which each harness passes to both
# copies, because the frozen top has its own default of 4. $(1) is the
# tree, $(2) the RTL folder.
#
# The register port differs from the frozen RTL on purpose: it clears its
# acknowledge while the clk side is in reset, where the frozen port could
# give a stale one after rst_n. Both sides of the top-level check therefore
# read the working tree's port, and proof reg_port_ack covers it.
define gating_tree
	@git cat-file -e $(GATING_FROZEN)^{commit} 2> /dev/null || \
	    { echo "GATING FAIL: commit $(GATING_FROZEN) is not in this clone (a shallow clone needs git fetch --unshallow)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/frozen
	git archive $(GATING_FROZEN) rtl | tar -x -C $(1)/frozen
	@for source in $(2)/*.sv; do \
	    unit=$$(basename $$source .sv); \
	    case " $(GATING_UNITS) $(GATING_WITHIN) $(GATING_MENDED) " in *" $$unit "*) continue ;; esac; \
	    if [ $$unit = $(CONFIG_PACKAGE) ]; then \
	        sed -e 's|//.*||; s/[[:space:]]\+/ /g; s/^ //; s/ $$//; /^$$/d' $$source | \
	            grep -qvxE 'package $(CONFIG_PACKAGE);|localparam int STROBE_SLOTS = [0-9]+;|endpackage' && \
	            { echo "GATING FAIL: $$source declares more than STROBE_SLOTS"; exit 1; }; \
	        continue; \
	    fi; \
	    cmp -s $$source $(1)/frozen/rtl/$$unit.sv || \
	        { echo "GATING FAIL: $$source differs from the frozen RTL and has no check"; exit 1; }; \
	done
	@modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1)/frozen/rtl/*.sv | paste -sd'|'); \
	    test -n "$$modules" || { echo "GATING FAIL: no module in the frozen RTL"; exit 1; }; \
	    for source in $(1)/frozen/rtl/*.sv; do \
	        sed -E "s/\<($$modules)\>/base_\1/g" $$source > $(1)/base_$$(basename $$source) || exit 1; \
	    done; \
	    for unit in $(GATING_MENDED); do \
	        sed -E "s/\<($$modules)\>/base_\1/g" $(2)/$$unit.sv > $(1)/base_$$unit.sv || exit 1; \
	    done
	cp $(2)/*.sv formal/gating/*.sv formal/gating/*.v formal/gating/*.sby formal/sg13g2_slgcp_1.v formal/rm_ihpsg13_2p_256x16.v $(1)/
endef

# sby returns 0 only for the expected answer, so a failed, undecided or
# broken check stops the target, and a cover that is not reached fails.
# $(1) tree, $(2) unit, $(3) task.
define gating_check
	@cd $(1) && $(GATING_PIN) sby -f $(2).sby $(3) > $(2)_$(3).out 2>&1; status=$$?; \
	    elapsed=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: //p' $(2)_$(3)/logfile.txt 2>/dev/null); \
	    reached=$$(sed -n 's/.*reached cover statement \([^ ]*\) .* step \([0-9]*\)$$/, \1 at step \2/p' $(2)_$(3)/logfile.txt 2>/dev/null | tr -d '\n'); \
	    if [ $$status -eq 0 ]; then \
	        echo "GATING $(2) $(3) PASS in $$elapsed$$reached"; \
	    else \
	        echo "GATING $(2) $(3) FAIL in $$elapsed: $$(cat $(2)_$(3)/status 2>/dev/null || echo no status) (see $(1)/$(2)_$(3)/logfile.txt)"; exit 1; \
	    fi
endef

gating-equiv-tree:
	$(call gating_tree,$(GATING_DIR)/tree,$(GATING_RTL))

# ---------------------------------------------------------------- checks
# make -j2 runs two checks at a time.
$(GATING_CHECKS): gating-%: gating-equiv-tree
	$(call gating_check,$(GATING_DIR)/tree,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

gating-equiv: $(GATING_CHECKS)
	@echo "GATING PASS: $(words $(GATING_CHECKS)) checks"

gating-equiv-fast: $(GATING_FAST)
	@echo "GATING PASS: $(words $(GATING_FAST)) fast checks"

# ---------------------------------------------------------------- bad cases
# A copy whose read pointer gate opens on writes must fail the region
# buffer's bounded check, on the SRAM read address. A copy whose package
# declares more than STROBE_SLOTS must stop the tree.
gating-equiv-bad:
	rm -rf $(GATING_DIR)/package_bad
	mkdir -p $(GATING_DIR)/package_bad
	cp -R $(GATING_RTL) $(GATING_DIR)/package_bad/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(GATING_DIR)/package_bad -i $(CURDIR)/$(GATING_PACKAGE_BAD) || \
	    { echo "GATING FAIL: $(GATING_PACKAGE_BAD) does not apply"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gating-package-tree > $(GATING_DIR)/package_bad.log 2>&1; then \
	    echo "GATING FAIL: the tree took a package that declares more than STROBE_SLOTS"; exit 1; \
	elif grep -q "GATING FAIL: .*rdo_config_pkg.sv declares more than STROBE_SLOTS" $(GATING_DIR)/package_bad.log; then \
	    echo "GATING PASS: the tree refuses a package that declares more than STROBE_SLOTS"; \
	else \
	    echo "GATING FAIL: the package case failed for another reason (see $(GATING_DIR)/package_bad.log)"; exit 1; \
	fi
	$(call gating_tree,$(GATING_DIR)/bad,$(GATING_RTL))
	patch -p2 --batch --forward --no-backup-if-mismatch -s -d $(GATING_DIR)/bad -i $(CURDIR)/$(GATING_BAD_CASE) || \
	    { echo "GATING FAIL: $(GATING_BAD_CASE) does not apply"; exit 1; }
	@cd $(GATING_DIR)/bad && $(GATING_PIN) sby -f region_buffer.sby bmc > region_buffer_bmc.out 2>&1; \
	    elapsed=$$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: //p' region_buffer_bmc/logfile.txt 2>/dev/null); \
	    if [ "$$(cut -d' ' -f1 region_buffer_bmc/status 2>/dev/null)" != FAIL ]; then \
	        echo "GATING FAIL: the bad case was not caught (see $(GATING_DIR)/bad/region_buffer_bmc/logfile.txt)"; exit 1; \
	    elif grep -q "failed assertion gating_region_buffer.read_address_equal" region_buffer_bmc/logfile.txt; then \
	        step=$$(sed -n 's/.*failed assertion gating_region_buffer.read_address_equal .* step \([0-9]*\)$$/\1/p' region_buffer_bmc/logfile.txt); \
	        echo "GATING PASS: the read pointer gated on writes fails the region buffer check on the read address at step $$step, in $$elapsed"; \
	    else \
	        echo "GATING FAIL: the bad case failed for another reason (see $(GATING_DIR)/bad/region_buffer_bmc/logfile.txt)"; exit 1; \
	    fi

gating-package-tree:
	$(call gating_tree,$(GATING_DIR)/package_bad/tree,$(GATING_DIR)/package_bad/rtl)
