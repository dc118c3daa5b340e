# ----------------------------------------------------------------------------
# formal.mk  Proofs that answer the surviving mutants, and the proofs of the
# rules that they assume
# ----------------------------------------------------------------------------

FORMAL_DIR  ?= build/formal
FORMAL_CPUS ?=
FORMAL_PIN  := $(if $(FORMAL_CPUS),taskset -c $(FORMAL_CPUS))

# the package that holds STROBE_SLOTS and nothing else
CONFIG_PACKAGE := rdo_config_pkg

.PHONY: proofs-mutants proofs-mutants-bad proofs-slots proofs-port

# sby returns 0 only for the outcome that the task expects, so an undecided
# proof or a missing tool fails the target.
define run_proof
	cd formal && $(FORMAL_PIN) sby -f -d ../$(FORMAL_DIR)/$(1)_$(2) $(1).sby $(2) > /dev/null || \
	    { echo "PROOF $(1) $(2) FAIL (see $(FORMAL_DIR)/$(1)_$(2)/logfile.txt)"; exit 1; }
	@echo "PROOF $(1) $(2) $(3)"
endef

# ---------------------------------------------------------------- mutant copies
# A proof against a mutant reads the RTL beside a copy with the mutation
# patched in and every module renamed with the prefix mutant_, in a tree of
# its own. A patch that no longer applies stops the target. The package
# that holds STROBE_SLOTS is neither renamed nor copied, so both copies
# read one value.
MUTANT_DIR     := $(FORMAL_DIR)/mutants
MUTANT_PATCHES := formal/region_unit_pending_gate.patch formal/strobe_manager_count_bit7.patch

.PHONY: formal-mutant-tree

formal-mutant-tree:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/patched
	cp -r rtl $(MUTANT_DIR)/patched/
	for patch in $(MUTANT_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(MUTANT_DIR)/patched -i $(CURDIR)/$$patch || \
	        { echo "PROOF FAIL: $$patch does not apply"; exit 1; }; \
	done
	modules=$$(ls rtl/*.sv | sed 's|.*/||; s|\.sv$$||' | grep -vx $(CONFIG_PACKAGE) | paste -sd '|'); \
	for source in $(MUTANT_DIR)/patched/rtl/*.sv; do \
	    [ $$(basename $$source .sv) = $(CONFIG_PACKAGE) ] && continue; \
	    sed -E "s/\<($$modules)\>/mutant_\1/g" $$source > $(MUTANT_DIR)/mutant_$$(basename $$source) || exit 1; \
	done
	cp rtl/*.sv formal/*.sv formal/*.v formal/*.sby $(MUTANT_DIR)/

# A proof in a tree of its own: $(1) the tree, $(2) the proof, $(3) the
# task, $(4) the verdict to print.
define run_tree_proof
	cd $(1) && $(FORMAL_PIN) sby -f $(2).sby $(3) > /dev/null || \
	    { echo "PROOF $(2) $(3) FAIL (see $(1)/$(2)_$(3)/logfile.txt)"; exit 1; }
	@echo "PROOF $(2) $(3) $(4)"
endef

define run_mutant_proof
	$(call run_tree_proof,$(MUTANT_DIR),$(1),$(2),$(3))
endef

# ---------------------------------------------------------------- write rule tree
# The write rule is proved on the region as written and on the ECO
# revision's region, which is the frozen RTL with the ECO patches applied to
# a copy as eco-sources does. Each bad case is a copy of one of the two with
# a patch that lets the strobe end before the write stage is idle. A patch
# that no longer applies stops the target.
WRITE_RULE_DIR := $(FORMAL_DIR)/write_rule

.PHONY: formal-write-rule-tree

formal-write-rule-tree:
	rm -rf $(WRITE_RULE_DIR)
	mkdir -p $(WRITE_RULE_DIR)/eco
	cp -R $(ECO_COPY) $(WRITE_RULE_DIR)/eco/
	$(call apply_patches,$(WRITE_RULE_DIR)/eco,$(ECO_PATCHES))
	cp rtl/*.sv formal/region_unit_write_rule.sby formal/region_unit_write_rule.sv formal/region_unit_write_rule.v \
	    formal/rm_ihpsg13_2p_256x16.v formal/sg13g2_slgcp_1.v $(WRITE_RULE_DIR)/
	cp $(WRITE_RULE_DIR)/eco/rtl/region_unit.sv $(WRITE_RULE_DIR)/eco_region_unit.sv
	cd $(WRITE_RULE_DIR) && patch --batch -s -o bad_region_unit.sv region_unit.sv $(CURDIR)/formal/region_unit_write_rule_bad.patch || \
	    { echo "PROOF FAIL: formal/region_unit_write_rule_bad.patch does not apply"; exit 1; }
	cd $(WRITE_RULE_DIR) && patch --batch -s -o eco_bad_region_unit.sv eco_region_unit.sv $(CURDIR)/formal/region_unit_write_rule_eco_bad.patch || \
	    { echo "PROOF FAIL: formal/region_unit_write_rule_eco_bad.patch does not apply"; exit 1; }

# A bad case of the write rule must fail on the rule's own assertions, and
# the step of the failure is printed. $(1) is the task.
define run_write_rule_bad
	@cd $(WRITE_RULE_DIR) && $(FORMAL_PIN) sby -f region_unit_write_rule.sby $(1) > /dev/null; status=$$?; \
	    log=region_unit_write_rule_$(1)/logfile.txt; \
	    failed=$$(sed -n 's/.*failed assertion region_unit_write_rule_top\.u_region\.\(write_[a-z_]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' $$log | paste -sd, | sed 's/,/, /g'); \
	    if [ $$status -ne 0 ] || [ -z "$$failed" ] || grep -q "failed assertion.*u_write_rule_check" $$log; then \
	        echo "PROOF region_unit_write_rule $(1) FAIL: not caught on the rule (see $(WRITE_RULE_DIR)/$$log)"; exit 1; \
	    fi; \
	    echo "PROOF region_unit_write_rule $(1) FAIL as expected: $$failed"
endef

# ---------------------------------------------------------------- register port tree
# The register port is proved as written, and its bad case is the port of
# the release before the mend, made from it by a patch that stops the
# target when it no longer applies.
PORT_DIR := $(FORMAL_DIR)/port

.PHONY: formal-port-tree

formal-port-tree:
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)
	cp rtl/*.sv formal/reg_port_ack.sby formal/reg_port_ack.v formal/sg13g2_slgcp_1.v $(PORT_DIR)/
	cd $(PORT_DIR) && patch --batch -s -o premend_reg_port.sv reg_port.sv $(CURDIR)/formal/reg_port_ack_premend.patch || \
	    { echo "PROOF FAIL: formal/reg_port_ack_premend.patch does not apply"; exit 1; }

# The port before the mend must fail, and the failed rules and the step are
# printed. $(1) is the task.
define run_port_bad
	@cd $(PORT_DIR) && $(FORMAL_PIN) sby -f reg_port_ack.sby $(1) > /dev/null; status=$$?; \
	    log=reg_port_ack_$(1)/logfile.txt; \
	    failed=$$(sed -n 's/.*failed assertion reg_port_ack\.\([a-z_]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' $$log | paste -sd, | sed 's/,/, /g'); \
	    if [ $$status -ne 0 ] || [ -z "$$failed" ]; then \
	        echo "PROOF reg_port_ack $(1) FAIL: not caught (see $(PORT_DIR)/$$log)"; exit 1; \
	    fi; \
	    echo "PROOF reg_port_ack $(1) FAIL as expected: $$failed"
endef

# ---------------------------------------------------------------- proofs
proofs-mutants: formal-mutant-tree formal-write-rule-tree
	@mkdir -p $(FORMAL_DIR)
	$(call run_proof,frame_builder_trailer_reset,proof,PASS)
	$(call run_proof,region_unit_reset_release,proof,PASS)
	$(call run_proof,region_unit_ready_count,proof,PASS)
	$(call run_proof,region_unit_ready_count,reach,PASS)
	$(call run_mutant_proof,region_unit_pending_gate,proof,PASS)
	$(call run_mutant_proof,strobe_manager_count_bit7,proof,PASS)
	$(call run_tree_proof,$(WRITE_RULE_DIR),region_unit_write_rule,proof,PASS)
	$(call run_tree_proof,$(WRITE_RULE_DIR),region_unit_write_rule,eco_proof,PASS)
	$(call run_tree_proof,$(WRITE_RULE_DIR),region_unit_write_rule,reach,PASS)
	$(call run_tree_proof,$(WRITE_RULE_DIR),region_unit_write_rule,eco_reach,PASS)

# ---------------------------------------------------------------- slot ring proofs
# The induction steps over the nine-entry slot ring take minutes each, so
# these two run in make signoff and not in CI, which keeps their bad cases.
# make -j2 runs them side by side.
SLOT_PROOFS := proof-strobe_manager_slot_rule proof-frame_builder_slot_release

.PHONY: $(SLOT_PROOFS)

proofs-slots: $(SLOT_PROOFS)

$(SLOT_PROOFS): proof-%:
	@mkdir -p $(FORMAL_DIR)
	$(call run_proof,$*,proof,PASS)

# ---------------------------------------------------------------- register port proof
# PDR takes minutes on the register port, whose reg_clk has no longest
# period, so the proof and its cover run in make signoff and not in CI,
# which keeps the bad cases.
proofs-port: formal-port-tree
	$(call run_tree_proof,$(PORT_DIR),reg_port_ack,proof,PASS)
	$(call run_tree_proof,$(PORT_DIR),reg_port_ack,reach,PASS)

# ---------------------------------------------------------------- bad cases
# Each proof with one rule of the interface dropped, or against a mutant
# that shows at the outputs, must fail.
proofs-mutants-bad: formal-mutant-tree formal-write-rule-tree formal-port-tree
	@mkdir -p $(FORMAL_DIR)
	$(call run_port_bad,premend)
	$(call run_port_bad,premend_operation)
	$(call run_proof,frame_builder_trailer_reset,short_reset,FAIL as expected)
	$(call run_proof,region_unit_reset_release,level_free,FAIL as expected)
	$(call run_proof,region_unit_ready_count,slots_unbounded,FAIL as expected)
	$(call run_proof,strobe_manager_slot_rule,release_early,FAIL as expected)
	$(call run_proof,frame_builder_slot_release,write_free,FAIL as expected)
	$(call run_mutant_proof,region_unit_pending_gate,column_one,FAIL as expected)
	$(call run_mutant_proof,strobe_manager_count_bit7,bit_zero,FAIL as expected)
	$(call run_write_rule_bad,done_early)
	$(call run_write_rule_bad,eco_done_early)
