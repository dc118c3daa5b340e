# ----------------------------------------------------------------------------
# formal.mk  Proofs that answer the surviving mutants
# ----------------------------------------------------------------------------

FORMAL_DIR  ?= build/formal
FORMAL_CPUS ?=
FORMAL_PIN  := $(if $(FORMAL_CPUS),taskset -c $(FORMAL_CPUS))

.PHONY: proofs-mutants proofs-mutants-bad

# sby returns 0 only for the outcome that the task expects, so an undecided
# proof or a missing tool fails the target.
define run_proof
	cd formal && $(FORMAL_PIN) sby -f -d ../$(FORMAL_DIR)/$(1)_$(2) $(1).sby $(2) > /dev/null || \
	    { echo "PROOF $(1) $(2) FAIL (see $(FORMAL_DIR)/$(1)_$(2)/logfile.txt)"; exit 1; }
	@echo "PROOF $(1) $(2) $(3)"
endef

# ---------------------------------------------------------------- proofs
proofs-mutants:
	@mkdir -p $(FORMAL_DIR)
	$(call run_proof,reg_port_retry,proof,PASS)
	$(call run_proof,reg_port_retry,reach,PASS)
	$(call run_proof,frame_builder_trailer_reset,proof,PASS)
	$(call run_proof,region_unit_reset_release,proof,PASS)
	$(call run_proof,region_unit_ready_count,proof,PASS)
	$(call run_proof,strobe_manager_slot_rule,proof,PASS)
	$(call run_proof,frame_builder_slot_release,proof,PASS)

# ---------------------------------------------------------------- bad cases
# Each proof with one rule of the interface dropped must fail.
proofs-mutants-bad:
	@mkdir -p $(FORMAL_DIR)
	$(call run_proof,reg_port_retry,short_reset,FAIL as expected)
	$(call run_proof,frame_builder_trailer_reset,short_reset,FAIL as expected)
	$(call run_proof,region_unit_reset_release,level_free,FAIL as expected)
	$(call run_proof,region_unit_ready_count,slots_unbounded,FAIL as expected)
	$(call run_proof,strobe_manager_slot_rule,release_early,FAIL as expected)
	$(call run_proof,frame_builder_slot_release,write_free,FAIL as expected)
