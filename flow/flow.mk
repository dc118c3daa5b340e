# ----------------------------------------------------------------------------
# flow.mk  Flow stages from synthesis to GDS and hand-off views
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- settings
# The height is set from a full pass's final cell area at 52% utilization,
# rounded up to whole rows of 3.78 um (156 rows since release 1.3).
DIE_HEIGHT   ?= 585.90
THREADS      ?= 8

FLOW_DIR     := build/rdo_periphery
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD     := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PY  := openroad -python -exit -threads $(THREADS)
SRAM_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

export PLATFORM_DIR THREADS DIE_HEIGHT STROBE_SLOTS RTL_FILES

.PHONY: synth floorplan place scan cts route route-eco final views final-image scan-check flow-check flow-check-cases flow-early flow-image flow-force cell-area

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their checksums and settings, and is rewritten only when they differ,
# so an unchanged rebuild upstream leaves later stages alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

flow-force:

# ---------------------------------------------------------------- synthesis
$(FLOW_DIR)/stamps/synth: flow-force
	$(call stamp,flow/synth.tcl flow/cell_report.py design.json $(RTL_FILES),STROBE_SLOTS=$(STROBE_SLOTS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth
	@mkdir -p $(FLOW_DIR)/reports
	yosys -c flow/synth.tcl -l $(FLOW_DIR)/synth.log > /dev/null
	python3 flow/cell_report.py --units $(FLOW_DIR)/synth_units.json --flat $(FLOW_DIR)/synth_flat.json \
	    --liberty $(CELL_LIB) $(SRAM_LIB) --strobe-slots $(STROBE_SLOTS) --out $(FLOW_DIR)/reports/synth_cells.txt

synth: $(FLOW_DIR)/1_synth.v

# ---------------------------------------------------------------- floorplan
$(FLOW_DIR)/stamps/floorplan_die: flow-force $(FLOW_DIR)/1_synth.v
	$(call stamp,$(FLOW_DIR)/1_synth.v flow/kit.tcl flow/floorplan.tcl constraints/func.sdc,DIE_HEIGHT=$(DIE_HEIGHT))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan_die
	$(OPENROAD) -log $(FLOW_DIR)/2_1_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/stamps/floorplan_macros: flow-force $(FLOW_DIR)/2_1_floorplan.odb
	$(call stamp,$(FLOW_DIR)/2_1_floorplan.odb flow/floorplan.py)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/stamps/floorplan_macros
	$(OPENROAD_PY) flow/floorplan.py $(FLOW_DIR)/2_1_floorplan.odb $@ > $(FLOW_DIR)/2_2_macros.log 2>&1

$(FLOW_DIR)/stamps/floorplan_pins: flow-force $(FLOW_DIR)/2_2_macros.odb
	$(call stamp,$(FLOW_DIR)/2_2_macros.odb flow/pins.py)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/stamps/floorplan_pins
	$(OPENROAD_PY) flow/pins.py $(FLOW_DIR)/2_2_macros.odb $@ > $(FLOW_DIR)/2_3_pins.log 2>&1

$(FLOW_DIR)/stamps/floorplan_grid: flow-force $(FLOW_DIR)/2_3_pins.odb
	$(call stamp,$(FLOW_DIR)/2_3_pins.odb flow/kit.tcl flow/pdn.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan_grid
	$(OPENROAD) -log $(FLOW_DIR)/2_4_pdn.log flow/pdn.tcl > /dev/null

floorplan: $(FLOW_DIR)/2_floorplan.odb

# ---------------------------------------------------------------- placement
$(FLOW_DIR)/stamps/place: flow-force $(FLOW_DIR)/2_floorplan.odb
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/kit.tcl flow/parasitics.tcl flow/fence.tcl flow/place.tcl constraints/func.sdc)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place
	$(OPENROAD) -log $(FLOW_DIR)/3_place.log flow/place.tcl > /dev/null

$(FLOW_DIR)/stamps/place_report: flow-force $(FLOW_DIR)/3_place.odb
	$(call stamp,$(FLOW_DIR)/3_place.odb flow/kit.tcl flow/parasitics.tcl flow/place_report.tcl flow/place_density.py constraints/func.sdc)

$(FLOW_DIR)/reports/place_timing.rpt: $(FLOW_DIR)/stamps/place_report
	$(OPENROAD) -log $(FLOW_DIR)/place_report.log flow/place_report.tcl > /dev/null
	$(OPENROAD_PY) flow/place_density.py $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/place_density.txt > $(FLOW_DIR)/place_density.log 2>&1

$(FLOW_DIR)/reports/place.png: $(FLOW_DIR)/3_place.odb flow/place_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/place_image.log flow/place_image.tcl > /dev/null

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/place_timing.rpt

flow-image: $(FLOW_DIR)/reports/place.png

# ---------------------------------------------------------------- gate
# The utilization bound holds only once DIE_HEIGHT is frozen from a full pass.
# Before that the trial height is reported, not judged. The aspect ratio is
# listed here as a miss and held by check-floorplan on the final database.
FLOORPLAN_TRIAL ?= --trial

flow-check: $(FLOW_DIR)/3_place.odb flow-check-cases
	@for case in unmatched_object lost_register_clock; do \
	    if CHECK_DB=$(FLOW_DIR)/3_place.odb MODE=func CHECK_SDC=tests/cases/flow/$$case.sdc \
	        $(OPENROAD) -log $(FLOW_DIR)/flow_check_$$case.log flow/flow_check.tcl > /dev/null; then \
	        echo "flow-check: tests/cases/flow/$$case.sdc passed, the gate is broken"; exit 1; fi; \
	    grep -h "FAIL (" $(FLOW_DIR)/flow_check_$$case.log | sed "s|^|tests/cases/flow/$$case.sdc: |"; \
	done
	@if CHECK_DB=$(FLOW_DIR)/3_place.odb MODE=func CHECK_LEGALIZATION=tests/cases/flow/legalization_bad.txt \
	    $(OPENROAD) -log $(FLOW_DIR)/flow_check_legalization.log flow/flow_check.tcl > /dev/null; then \
	    echo "flow-check: tests/cases/flow/legalization_bad.txt passed, the gate is broken"; exit 1; fi
	@grep -q "legalization moved a cell 48.400 um" $(FLOW_DIR)/flow_check_legalization.log || \
	    { echo "flow-check: tests/cases/flow/legalization_bad.txt failed for another reason"; exit 1; }
	@grep -h "FAIL (" $(FLOW_DIR)/flow_check_legalization.log | sed "s|^|tests/cases/flow/legalization_bad.txt: |"
	CHECK_DB=$(FLOW_DIR)/3_place.odb MODE=func  $(OPENROAD) -log $(FLOW_DIR)/flow_check_func.log flow/flow_check.tcl > /dev/null
	CHECK_DB=$(FLOW_DIR)/3_place.odb MODE=shift $(OPENROAD) -log $(FLOW_DIR)/flow_check_shift.log flow/flow_check.tcl > /dev/null
	@grep -h "^flow-check" $(FLOW_DIR)/flow_check_func.log $(FLOW_DIR)/flow_check_shift.log
	$(OPENROAD_PY) flow/check_floorplan.py --odb $(FLOW_DIR)/3_place.odb \
	    --json $(FLOW_DIR)/reports/floorplan_summary.json $(FLOORPLAN_TRIAL)

# The bad floorplan must fail, each planted fault with its own message. Its
# die of 4608 x 470 um is 9.8 to 1, so the aspect rule fails when held and
# is listed apart when not.
flow-check-cases:
	@mkdir -p $(FLOW_DIR)
	@if python3 flow/check_floorplan.py --json tests/cases/flow/floorplan_bad.json --hold-aspect \
	    > $(FLOW_DIR)/floorplan_bad.log 2>&1; then \
	    echo "flow-check-cases: tests/cases/flow/floorplan_bad.json passed, the checker is broken"; exit 1; fi
	@for rule in "utilization:" "notch: row" "notch: cell" "notch: VDD shape on Metal2" "notch: no hard placement" \
	              "is R0, not MX" "are 20.00 um apart" "within 10 um of" "not on the top edge" \
	              "outside its slot" "stands between clk and the notch" "signal routing reaches TopMetal2" \
	              "shape on TopMetal2" "is a plain sg13g2_dfrbpq_1" "FAIL aspect: 9.80 to 1" \
	              "height: 470.00 um is not a whole number of 3.78 um rows"; do \
	    grep -q -- "$$rule" $(FLOW_DIR)/floorplan_bad.log || { echo "flow-check-cases: missed '$$rule'"; exit 1; }; \
	done
	@python3 flow/check_floorplan.py --json tests/cases/flow/floorplan_bad.json > $(FLOW_DIR)/floorplan_bad_listed.log 2>&1; \
	grep -q "MISS aspect: 9.80 to 1" $(FLOW_DIR)/floorplan_bad_listed.log && ! grep -q "FAIL aspect" $(FLOW_DIR)/floorplan_bad_listed.log || \
	    { echo "flow-check-cases: the aspect ratio is not listed apart without --hold-aspect"; exit 1; }
	@echo "flow-check-cases: tests/cases/flow/floorplan_bad.json fails on every planted fault"

# ---------------------------------------------------------------- sign-off constraint check
flow-early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/rdo_periphery.toml --early $(FLOW_DIR)/3_place.odb --out build/signoff-early-flow

# ---------------------------------------------------------------- scan chains
$(FLOW_DIR)/stamps/scan: flow-force $(FLOW_DIR)/3_place.odb
	$(call stamp,$(FLOW_DIR)/3_place.odb flow/kit.tcl flow/parasitics.tcl flow/fence.tcl flow/scan_chains.py flow/scan.tcl constraints/func.sdc)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/stamps/scan
	$(OPENROAD_PY) flow/scan_chains.py $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_1_scan_stitched.odb \
	    $(FLOW_DIR)/scan_chains.json > $(FLOW_DIR)/3_1_scan_chains.log 2>&1
	$(OPENROAD) -log $(FLOW_DIR)/3_2_scan.log flow/scan.tcl > /dev/null

scan: $(FLOW_DIR)/3_scan.odb

# ---------------------------------------------------------------- clock tree
# 22 buffers at the reg_clk pin bring its registers to the clk registers'
# latency at slow, which shift mode needs (run 06).
REG_CLOCK_DELAY_BUFFERS ?= 22
export REG_CLOCK_DELAY_BUFFERS

$(FLOW_DIR)/stamps/cts: flow-force $(FLOW_DIR)/3_scan.odb
	$(call stamp,$(FLOW_DIR)/3_scan.odb flow/kit.tcl flow/parasitics.tcl flow/fence.tcl flow/repair.tcl flow/cts.tcl flow/cts_shift.tcl \
	    constraints/func.sdc constraints/shift.sdc,DIE_HEIGHT=$(DIE_HEIGHT) REG_CLOCK_DELAY_BUFFERS=$(REG_CLOCK_DELAY_BUFFERS))

# Each mode is repaired under its own constraints, functional first, and
# both are then reported on the tree's database.
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts
	$(OPENROAD) -log $(FLOW_DIR)/4_1_cts.log flow/cts.tcl > /dev/null
	$(OPENROAD) -log $(FLOW_DIR)/4_2_cts_shift.log flow/cts_shift.tcl > /dev/null
	for mode in func shift; do \
	    REPORT_STAGE=4_cts REPORT_MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/4_report_$$mode.log flow/timing_report.tcl > /dev/null || exit 1; \
	    REPORT_STAGE=4_cts REPORT_MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/4_clock_$$mode.log flow/clock_report.tcl > /dev/null || exit 1; \
	done

cts: $(FLOW_DIR)/4_cts.odb

# ---------------------------------------------------------------- routing
$(FLOW_DIR)/stamps/route: flow-force $(FLOW_DIR)/4_cts.odb
	$(call stamp,$(FLOW_DIR)/4_cts.odb flow/kit.tcl flow/parasitics.tcl flow/fence.tcl flow/repair.tcl flow/route.tcl flow/route_shift.tcl \
	    flow/route_detail.tcl constraints/func.sdc constraints/shift.sdc)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/stamps/route
	$(OPENROAD) -log $(FLOW_DIR)/5_1_1_grt_func.log flow/route.tcl > /dev/null
	$(OPENROAD) -log $(FLOW_DIR)/5_1_2_grt_shift.log flow/route_shift.tcl > /dev/null
	$(OPENROAD) -log $(FLOW_DIR)/5_route.log flow/route_detail.tcl > /dev/null

route: $(FLOW_DIR)/5_route.odb

# ---------------------------------------------------------------- last repairs on the routed database
$(FLOW_DIR)/stamps/route_eco: flow-force $(FLOW_DIR)/5_route.odb
	$(call stamp,$(FLOW_DIR)/5_route.odb flow/kit.tcl flow/parasitics.tcl flow/fence.tcl flow/fanout.tcl flow/route_eco_check.tcl flow/route_eco.tcl \
	    flow/route_eco_shift.tcl flow/route_changed.tcl constraints/func.sdc constraints/shift.sdc)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/stamps/route_eco
	$(OPENROAD) -log $(FLOW_DIR)/5_2_eco_check.log flow/route_eco_check.tcl > /dev/null
	$(OPENROAD) -log $(FLOW_DIR)/5_2_1_eco_func.log flow/route_eco.tcl > /dev/null
	$(OPENROAD) -log $(FLOW_DIR)/5_2_eco.log flow/route_eco_shift.tcl > /dev/null

route-eco: $(FLOW_DIR)/5_2_eco.odb

# ---------------------------------------------------------------- final database and GDS
KLAYOUT_DIR := $(FLOW_DIR)/klayout
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME   := RM_IHPSG13_2P_256x16_c2_bm_bist

$(FLOW_DIR)/stamps/final: flow-force $(FLOW_DIR)/5_2_eco.odb
	$(call stamp,$(FLOW_DIR)/5_2_eco.odb flow/kit.tcl flow/parasitics.tcl flow/final.tcl flow/final_timing.tcl flow/timing_report.tcl flow/clock_report.tcl flow/report_setup.tcl \
	    constraints/func.sdc constraints/shift.sdc)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/final
	$(OPENROAD) -log $(FLOW_DIR)/6_final.log flow/final.tcl > /dev/null
	for mode in func shift; do \
	    REPORT_STAGE=6_final REPORT_MODE=$$mode REPORT_SPEF=1 $(OPENROAD) -log $(FLOW_DIR)/6_report_$$mode.log flow/timing_report.tcl > /dev/null; \
	    REPORT_STAGE=6_final REPORT_MODE=$$mode REPORT_SPEF=1 $(OPENROAD) -log $(FLOW_DIR)/6_clock_$$mode.log flow/clock_report.tcl > /dev/null; \
	    for corner in slow fast; do \
	        REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DB=$(FLOW_DIR)/6_final.odb REPORT_SPEF=$(FLOW_DIR)/6_final_$$corner.spef \
	        REPORT_OUT=$(FLOW_DIR)/reports/6_final_$${mode}_$${corner}.rpt \
	            $(OPENROAD) -log $(FLOW_DIR)/6_timing_$${mode}_$${corner}.log flow/final_timing.tcl > /dev/null || { rm -f $@; exit 1; }; \
	    done; \
	done
	@grep -h "^final timing:\|^final gating:\|^final fanout:" $(FLOW_DIR)/reports/6_final_*_*.rpt

# The technology file lists its LEFs by absolute path, because KLayout reads
# relative ones from the DEF's folder and would drop the vias silently.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(KLAYOUT_DIR)
	sed -e 's|<lef-files></lef-files>|<lef-files>$(PLATFORM_DIR)/lef/sg13g2_tech.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef</lef-files><lef-files>$(SRAM_VIEWS)/lef/$(SRAM_NAME).lef</lef-files>|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' \
	    $(PLATFORM_DIR)/sg13g2.lyt > $(KLAYOUT_DIR)/sg13g2.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' klayout -zz -rd design_name=rdo_periphery -rd in_def=$(abspath $(FLOW_DIR))/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(KLAYOUT_DIR))/sg13g2.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_gds.log 2>&1
	@if grep -q "Invalid via name" $(FLOW_DIR)/6_gds.log; then \
	    echo "gds: vias lost while streaming, see $(FLOW_DIR)/6_gds.log"; rm -f $@; exit 1; fi

final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

# ---------------------------------------------------------------- hand-off views
# Every view is written from a routed database folder: 6_final.odb,
# 6_final.gds and 6_final_{slow,fast}.spef. VIEWS_DB_DIR names the folder of
# another revision, whose own rules build its database. To write the views
# of a copied database without rebuilding it, mark it old:
#   make views -o build/rdo_periphery/6_final.odb -o build/rdo_periphery/6_final.gds
VIEWS_DB_DIR ?= $(FLOW_DIR)
VIEWS_DIR    := $(VIEWS_DB_DIR)/views
VIEWS_WORK   := $(VIEWS_DB_DIR)/views_work
VIEW         := $(VIEWS_DIR)/rdo_periphery
VIEW_FILES   := $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_pins.txt \
                $(VIEW)_slow.lib $(VIEW)_fast.lib $(VIEW)_slow.spef $(VIEW)_fast.spef \
                $(foreach mode,func shift,$(VIEW)_$(mode)_slow.sdc $(VIEW)_$(mode)_fast.sdc)
VIEWS_ENV    := VIEWS_DB_DIR=$(VIEWS_DB_DIR) VIEWS_DIR=$(VIEWS_DIR)

$(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef: $(FLOW_DIR)/6_final.odb ;

$(VIEW).gds: $(VIEWS_DB_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW)_%.spef: $(VIEWS_DB_DIR)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).v: $(VIEWS_DB_DIR)/6_final.odb flow/netlist.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_ENV) $(OPENROAD) -log $(VIEWS_WORK)/netlist.log flow/netlist.tcl > /dev/null

$(VIEW).lef: $(VIEWS_DB_DIR)/6_final.odb flow/abstract.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(OPENROAD_PY) flow/abstract.py $< $@ > $(VIEWS_WORK)/abstract.log 2>&1

$(VIEW)_pins.txt: $(VIEWS_DB_DIR)/6_final.odb flow/pin_table.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(OPENROAD_PY) flow/pin_table.py $< $@ > $(VIEWS_WORK)/pin_table.log 2>&1

# One session resolves a mode's clock arrivals at both corners.
$(VIEW)_%_slow.sdc $(VIEW)_%_fast.sdc: $(VIEWS_DB_DIR)/6_final.odb $(VIEWS_DB_DIR)/6_final_slow.spef \
        $(VIEWS_DB_DIR)/6_final_fast.spef constraints/%.sdc flow/handoff_sdc.tcl flow/kit.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW_MODE=$* $(OPENROAD) -log $(VIEWS_WORK)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null

# Each corner's model is written in a session of its own.
$(VIEW)_%.lib: $(VIEW)_func_%.sdc $(VIEWS_DB_DIR)/6_final.odb $(VIEWS_DB_DIR)/6_final_%.spef flow/timing_model.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS_WORK)/timing_model_$*.log flow/timing_model.tcl > /dev/null

views: $(VIEW_FILES)

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/final_image.log flow/final_image.tcl > /dev/null

final-image: $(FLOW_DIR)/reports/final.png

# ---------------------------------------------------------------- cell area and height
$(FLOW_DIR)/reports/cell_area.txt: $(FLOW_DIR)/6_final.odb flow/cell_area.py
	@mkdir -p $(@D)
	$(OPENROAD_PY) flow/cell_area.py $(FLOW_DIR)/6_final.odb $@ > $(FLOW_DIR)/cell_area.log 2>&1

cell-area: $(FLOW_DIR)/reports/cell_area.txt

# ---------------------------------------------------------------- scan check
scan-check: $(FLOW_DIR)/6_final.odb
	$(OPENROAD_PY) flow/check_scan.py $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.json
