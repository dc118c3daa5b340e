# ----------------------------------------------------------------------------
# checks.mk  Project checks beside the sign-off command
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- settings
FLOW_DIR        ?= build/rdo_periphery
CHECKS_DIR      := build/checks
FINAL_ODB       ?= $(FLOW_DIR)/6_final.odb
FINAL_GDS       ?= $(FLOW_DIR)/6_final.gds
SCAN_CHAINS     ?= $(FLOW_DIR)/scan_chains.json
CLOCK_SPEF_SLOW ?= $(dir $(FINAL_ODB))6_final_slow.spef
CLOCK_SPEF_FAST ?= $(dir $(FINAL_ODB))6_final_fast.spef
FINAL_REPORTS   ?= $(dir $(FINAL_ODB))reports
SIGNOFF_REPORT  ?= build/signoff/rdo_periphery/report.json
CHECK_CPUS      ?=
CHECK_PIN       := $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))
CHECK_OPENROAD  := $(CHECK_PIN) openroad -no_init -exit -threads 1
CHECK_PYTHON_OR := $(CHECK_PIN) openroad -python -exit -threads 1
KLAYOUT_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2

export PLATFORM_DIR

TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS       := check-scan check-xprop check-clock check-topmetal check-pins check-floorplan check-aspect check-views \
                check-correlation
BAD_CHECKS   := check-scan-bad check-scan-capture-bad check-xprop-bad check-topmetal-bad check-die-edge-bad check-views-bad \
                check-correlation-bad check-gating-bad check-fanout-bad

.PHONY: check-all check-scan-stitched $(CHECKS) $(BAD_CHECKS)

# ---------------------------------------------------------------- scan shift
# The netlist is written from the final database, so that the chains are
# simulated exactly as they were placed and routed.
define write_final_netlist
	@test -f $(FINAL_ODB) || { echo "CHECK $(1) FAIL: missing $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(2)
	@CHECK_DB=$(FINAL_ODB) CHECK_NETLIST=$(2)/rdo_periphery_final.v \
	    $(CHECK_OPENROAD) checks/write_netlist.tcl > $(2)/write_netlist.log 2>&1 || \
	    { echo "CHECK $(1) FAIL: no netlist from $(FINAL_ODB) (see $(2)/write_netlist.log)"; exit 1; }
endef

check-scan:
	$(call write_final_netlist,scan,$(CHECKS_DIR)/scan)
	$(CHECK_PIN) python3 checks/scan_shift.py --chains $(SCAN_CHAINS) \
	    --netlist $(CHECKS_DIR)/scan/rdo_periphery_final.v --out $(CHECKS_DIR)/scan/run

# The cut netlist must fail, on the chain that was cut.
check-scan-bad:
	$(call write_final_netlist,scan-bad,$(CHECKS_DIR)/scan_bad)
	@test -f $(SCAN_CHAINS) || { echo "CHECK scan-bad FAIL: missing $(SCAN_CHAINS)"; exit 1; }
	python3 tests/cases/checks/cut_chain.py --netlist $(CHECKS_DIR)/scan_bad/rdo_periphery_final.v \
	    --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_bad/rdo_periphery_cut.v
	$(CHECK_PIN) python3 checks/scan_shift.py --chains $(SCAN_CHAINS) \
	    --netlist $(CHECKS_DIR)/scan_bad/rdo_periphery_cut.v --out $(CHECKS_DIR)/scan_bad/run \
	    --expect-fail "$$(cat $(CHECKS_DIR)/scan_bad/rdo_periphery_cut.v.expect)"

# Two gates held open in the capture pulse, one by its test enable on
# test_mode and one by its enable tied high, must each fail with the flops
# of its group.
check-scan-capture-bad:
	$(call write_final_netlist,scan-capture-bad,$(CHECKS_DIR)/scan_capture_bad)
	@test -f $(SCAN_CHAINS) || { echo "CHECK scan-capture-bad FAIL: missing $(SCAN_CHAINS)"; exit 1; }
	python3 tests/cases/checks/open_gates.py --netlist $(CHECKS_DIR)/scan_capture_bad/rdo_periphery_final.v \
	    --out $(CHECKS_DIR)/scan_capture_bad/rdo_periphery_open_gates.v
	$(CHECK_PIN) python3 checks/scan_shift.py --chains $(SCAN_CHAINS) \
	    --netlist $(CHECKS_DIR)/scan_capture_bad/rdo_periphery_open_gates.v --out $(CHECKS_DIR)/scan_capture_bad/run \
	    --case scan-capture-bad --expect-file $(CHECKS_DIR)/scan_capture_bad/rdo_periphery_open_gates.v.expect

# CI has no final database, so it runs the shift and capture check and the
# capture bad case on the stitched database before the clock tree.
check-scan-stitched: $(FLOW_DIR)/3_scan.odb
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-scan check-scan-capture-bad \
	    FINAL_ODB=$(FLOW_DIR)/3_scan.odb CHECKS_DIR=$(CHECKS_DIR)/stitched

# ---------------------------------------------------------------- four-state reset
# XPROP_PATCH names the RTL patch of another revision.
XPROP_PATCH ?=

check-xprop:
	$(CHECK_PIN) python3 checks/xprop.py $(if $(STROBE_SLOTS),--strobe-slots $(STROBE_SLOTS)) --out $(CHECKS_DIR)/xprop \
	    $(if $(XPROP_PATCH),--patch $(XPROP_PATCH))

check-xprop-bad:
	$(CHECK_PIN) python3 checks/xprop.py $(if $(STROBE_SLOTS),--strobe-slots $(STROBE_SLOTS)) --out $(CHECKS_DIR)/xprop_bad \
	    --patch tests/cases/checks/busy_without_reset.patch --expect-fail "unknown busy"

# ---------------------------------------------------------------- clock trees
check-clock:
	$(CHECK_PIN) python3 checks/clock_skew.py --odb $(FINAL_ODB) --out $(CHECKS_DIR)/clock \
	    --report $(CHECKS_DIR)/clock.txt --spef-slow "$(CLOCK_SPEF_SLOW)" --spef-fast "$(CLOCK_SPEF_FAST)"

# The final timing of each mode and corner fails when a clock gate's enable
# has no setup or hold check. One gate's check is cut here, so it must fail.
check-gating-bad:
	@mkdir -p $(CHECKS_DIR)/gating_bad
	@test -f $(FINAL_ODB) || { echo "CHECK gating-bad FAIL: missing $(FINAL_ODB)"; exit 1; }
	@if REPORT_MODE=func REPORT_CORNER=fast REPORT_DB=$(FINAL_ODB) REPORT_SPEF=$(CLOCK_SPEF_FAST) \
	    REPORT_SDC=tests/cases/flow/gate_unchecked.sdc REPORT_OUT=$(CHECKS_DIR)/gating_bad/timing.rpt \
	    $(CHECK_OPENROAD) flow/final_timing.tcl > $(CHECKS_DIR)/gating_bad/log.txt 2>&1; then \
	    echo "CHECK gating-bad FAIL: a gate without a check passed"; exit 1; fi
	@grep -q "1 clock gates without a check on their enable, first u_reg_file.u_settle_gate.u_cell" \
	    $(CHECKS_DIR)/gating_bad/log.txt || \
	    { echo "CHECK gating-bad FAIL: failed for another reason (see $(CHECKS_DIR)/gating_bad/log.txt)"; exit 1; }
	@echo "CHECK gating-bad PASS: tests/cases/flow/gate_unchecked.sdc fails on the settle gate"

# The final timing also fails when a driver is over its fanout limit, with
# antenna diodes counted as loads. One diode on a net of 8 loads must fail.
check-fanout-bad:
	@mkdir -p $(CHECKS_DIR)/fanout_bad
	@test -f $(FINAL_ODB) || { echo "CHECK fanout-bad FAIL: missing $(FINAL_ODB)"; exit 1; }
	$(CHECK_PYTHON_OR) tests/cases/flow/diode_over_fanout.py --odb $(FINAL_ODB) --out $(CHECKS_DIR)/fanout_bad/final.odb
	@if REPORT_MODE=func REPORT_CORNER=slow REPORT_DB=$(CHECKS_DIR)/fanout_bad/final.odb REPORT_SPEF=$(CLOCK_SPEF_SLOW) \
	    REPORT_OUT=$(CHECKS_DIR)/fanout_bad/timing.rpt \
	    $(CHECK_OPENROAD) flow/final_timing.tcl > $(CHECKS_DIR)/fanout_bad/log.txt 2>&1; then \
	    echo "CHECK fanout-bad FAIL: a driver over its fanout limit passed"; exit 1; fi
	@pin="$$(cat $(CHECKS_DIR)/fanout_bad/final.odb.expect)"; \
	grep -q "drivers over their fanout limit, first" $(CHECKS_DIR)/fanout_bad/log.txt && \
	grep -qF "Pin $$pin " $(CHECKS_DIR)/fanout_bad/timing.rpt || \
	    { echo "CHECK fanout-bad FAIL: failed for another reason (see $(CHECKS_DIR)/fanout_bad/log.txt)"; exit 1; }; \
	echo "CHECK fanout-bad PASS: a diode on the 8 loads of $$pin fails the final timing"

# ---------------------------------------------------------------- top metal, notch and die edge
check-topmetal:
	$(CHECK_PIN) $(KLAYOUT_PYTHON) checks/topmetal.py --gds $(FINAL_GDS) $(if $(DIE_HEIGHT),--die-height $(DIE_HEIGHT))

check-topmetal-bad:
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) tests/cases/checks/topmetal_bad.py $(CHECKS_DIR)/topmetal_bad.gds
	$(KLAYOUT_PYTHON) checks/topmetal.py --gds $(CHECKS_DIR)/topmetal_bad.gds \
	    --expect-fail "TopMetal2 shapes" --expect-fail "TM2.bR" --expect-fail "Metal2 shapes in the notch"

# Shapes, pins and labels that end on the die edge pass, so only the four
# planted beyond it may fail.
check-die-edge-bad:
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) tests/cases/checks/die_edge_bad.py $(CHECKS_DIR)/die_edge_bad.gds
	$(KLAYOUT_PYTHON) checks/topmetal.py --gds $(CHECKS_DIR)/die_edge_bad.gds \
	    --expect-fail "^1 TopMetal1 drawing shapes .* up to 0.630 um" --expect-fail "^1 TopMetal1 pin shapes" \
	    --expect-fail "^1 Metal2 label shapes .* up to 0.100 um" --expect-fail "^1 NWell drawing shapes .* up to 0.240 um"

# ---------------------------------------------------------------- pins
check-pins:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON_OR) checks/check_pins.py --odb $(FINAL_ODB) \
	    --json $(CHECKS_DIR)/pins_summary.json

# ---------------------------------------------------------------- floorplan targets
# The final database is held to every floorplan target, utilization and
# aspect ratio included, which the placed trial only reports.
check-floorplan:
	@test -f $(FINAL_ODB) || { echo "CHECK floorplan FAIL: missing $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON_OR) flow/check_floorplan.py --odb $(FINAL_ODB) \
	    --json $(CHECKS_DIR)/floorplan_final.json \
	    && echo "CHECK floorplan PASS" || { echo "CHECK floorplan FAIL: see the lines above"; exit 1; }

# The aspect ratio is judged apart, so that its listed miss does not hide a
# failure of the other floorplan rules.
check-aspect:
	@test -f $(FINAL_ODB) || { echo "CHECK aspect FAIL: missing $(FINAL_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON_OR) flow/check_floorplan.py --odb $(FINAL_ODB) --hold-aspect \
	    --json $(CHECKS_DIR)/floorplan_aspect.json \
	    && echo "CHECK aspect PASS" || { echo "CHECK aspect FAIL: see the lines above"; exit 1; }

# ---------------------------------------------------------------- hand-off views
# The views are read back by the tools that the chip will use: the abstract
# with the kit's technology LEF in OpenROAD, the models and the constraints
# in OpenSTA against the hand-off netlist.
VIEWS_DB_DIR ?= $(FLOW_DIR)
CHECK_VIEW   := $(VIEWS_DB_DIR)/views/rdo_periphery
CHECK_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist
VIEWS_LIBS   := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                --libs-slow $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM)_slow_1p08V_125C.lib \
                --libs-fast $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_SRAM)_fast_1p32V_m55C.lib

check-views:
	$(CHECK_PIN) python3 checks/check_views.py $(VIEWS_LIBS) --netlist $(CHECK_VIEW).v --lef $(CHECK_VIEW).lef \
	    --liberty-slow $(CHECK_VIEW)_slow.lib --liberty-fast $(CHECK_VIEW)_fast.lib \
	    $(foreach mode,func shift,$(foreach corner,slow fast,--sdc $(mode):$(corner):$(CHECK_VIEW)_$(mode)_$(corner).sdc)) \
	    --spef-slow $(CHECK_VIEW)_slow.spef --spef-fast $(CHECK_VIEW)_fast.spef --work $(CHECKS_DIR)/views

# The planted abstract, the two models swapped, one parasitics file for
# both corners and an SDC with absent objects must each fail on their own
# rule.
check-views-bad:
	$(CHECK_PIN) python3 checks/check_views.py $(VIEWS_LIBS) --netlist $(CHECK_VIEW).v \
	    --lef tests/cases/views/bad_abstract.lef \
	    --liberty-slow $(CHECK_VIEW)_fast.lib --liberty-fast $(CHECK_VIEW)_slow.lib \
	    --spef-slow $(CHECK_VIEW)_slow.spef --spef-fast $(CHECK_VIEW)_slow.spef \
	    --sdc func:slow:tests/cases/views/unmatched_object.sdc --work $(CHECKS_DIR)/views_bad \
	    --expect-fail "shapes outside the die" --expect-fail "in the notch" --expect-fail "expected one POWER and one GROUND" \
	    --expect-fail "supply pin VDD on Metal5" --expect-fail "pins without a shape" \
	    --expect-fail "not faster at fast" --expect-fail "are the same parasitics" --expect-fail "unmatched or refused"

# ---------------------------------------------------------------- flow against sign-off
# The flow's routed slack in each mode and corner must equal sign-off's
# within 5 ps, so the run reads sign-off's report of the same database.
check-correlation:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/correlation.py --reports $(FINAL_REPORTS) --signoff $(SIGNOFF_REPORT) \
	    --table $(CHECKS_DIR)/correlation.txt

# Sign-off's func setup at slow moved by 6 ps must fail the check.
check-correlation-bad:
	@mkdir -p $(CHECKS_DIR)/correlation_bad
	@test -f $(SIGNOFF_REPORT) || { echo "CHECK correlation-bad FAIL: missing $(SIGNOFF_REPORT)"; exit 1; }
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); f = r["figures"]; \
	    f["setup_slack_func_slow_1p08V_125C_ns"] += 0.006; json.dump(r, open(sys.argv[2], "w"))' \
	    $(SIGNOFF_REPORT) $(CHECKS_DIR)/correlation_bad/report.json
	@if python3 checks/correlation.py --reports $(FINAL_REPORTS) --signoff $(CHECKS_DIR)/correlation_bad/report.json \
	    > $(CHECKS_DIR)/correlation_bad/log.txt 2>&1; then \
	    echo "CHECK correlation-bad FAIL: a 6 ps shift passed"; exit 1; fi
	@grep -q "FAIL: setup func slow" $(CHECKS_DIR)/correlation_bad/log.txt || \
	    { echo "CHECK correlation-bad FAIL: failed for another reason (see $(CHECKS_DIR)/correlation_bad/log.txt)"; exit 1; }
	@echo "CHECK correlation-bad PASS: a 6 ps shift of setup at slow fails the check"

# ---------------------------------------------------------------- all
# A failed check whose target names a row of signoff/pending is a listed
# miss: the verdict is then OPEN, as with the sign-off command's own rows.
check-all:
	@failed=""; listed=""; \
	for target in $(CHECKS) $(BAD_CHECKS); do \
	    if ! $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$target; then \
	        if grep -q "^$$target " signoff/pending 2>/dev/null; then listed="$$listed $$target"; \
	        else failed="$$failed $$target"; fi; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK all FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "CHECK all OPEN, listed in signoff/pending:$$listed"; exit 0; fi; \
	echo "CHECK all PASS"
