# ----------------------------------------------------------------------------
# eco_flow.mk  Truncation-mode layout ECO on the routed base
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- settings
# The ECO starts from the base's final database, which its own rules build.
# Each stage runs again only when the content of its inputs changes, as in
# flow.mk.
ECO_FLOW_DIR  := build/rdo_periphery_eco
ECO_SRC_DIR   := build/eco/src
ECO_SYNTH_DIR := build/eco/layout_synth
ECO_STAMPS    := $(ECO_FLOW_DIR)/stamps
ECO_THREADS   ?= 4
ECO_CPUS      ?=
ECO_PIN       := $(if $(ECO_CPUS),taskset -c $(ECO_CPUS))
ECO_OPENROAD  := $(ECO_PIN) openroad -no_init -exit -threads $(ECO_THREADS)
ECO_PYTHON_OR := $(ECO_PIN) openroad -python -exit -threads $(ECO_THREADS)
ECO_ENV       := ECO_DIR=$(ECO_FLOW_DIR) THREADS=$(ECO_THREADS)
ECO_TCL       := flow/kit.tcl flow/parasitics.tcl constraints/func.sdc constraints/shift.sdc

# Every session's console is its log, written as it comes, and ends with
# the session's exit status, signal, time and peak memory. OpenROAD's own
# -log file is written only at exit, so a killed session left it empty.
ECO_SESSION   := sh flow/eco/session.sh

.PHONY: eco-netlist eco-place eco-route eco-timing eco-final eco-report eco-views eco-check-scan eco-check-topmetal \
        eco-check-pins eco-check-floorplan eco-check-clock eco-checks eco-check-all eco-image

# ---------------------------------------------------------------- patched sources
# eco-sources copies and patches the sources afresh every time, so its copy
# is stamped by content and synthesis follows the stamp. Only the RTL counts,
# so that a change of the bench or model leaves the layout as it is.
$(ECO_STAMPS)/sources: eco-sources
	$(call stamp,$$(find $(ECO_SRC_DIR)/rtl -type f | sort))

# ---------------------------------------------------------------- synthesis
# The base's synth.tcl runs unchanged from a scratch folder, whose
# build/rdo_periphery points at the ECO folder, with the patched file list.
# The patched design file names its sources from the project's root, as the
# sign-off command reads them.
$(ECO_STAMPS)/synth: flow-force $(ECO_STAMPS)/sources
	$(call stamp,$(ECO_STAMPS)/sources flow/synth.tcl,STROBE_SLOTS=$(STROBE_SLOTS))

$(ECO_FLOW_DIR)/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_SYNTH_DIR)/build
	ln -sfn $(abspath $(ECO_FLOW_DIR)) $(ECO_SYNTH_DIR)/build/rdo_periphery
	cd $(ECO_SYNTH_DIR) && RTL_FILES="$$(python3 -c 'import json, os; print(" ".join(os.path.abspath("$(CURDIR)/" + f) for f in json.load(open("$(CURDIR)/$(ECO_SRC_DIR)/design.json"))["files"]))')" \
	    $(ECO_PIN) yosys -c $(CURDIR)/flow/synth.tcl -l $(CURDIR)/$(ECO_FLOW_DIR)/synth.log > /dev/null


# ---------------------------------------------------------------- functional patch
$(ECO_STAMPS)/patch: flow-force $(ECO_FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.odb
	$(call stamp,$(ECO_FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.json flow/eco/eco_patch.py flow/eco/netlist.py)

# The patch walks sets of names, whose order follows Python's hash seed, and
# the order of the new objects in the database steers placement and routing.
# The seed is pinned so that the ECO repeats exactly.
$(ECO_FLOW_DIR)/eco_1_patch.odb: $(ECO_STAMPS)/patch
	PYTHONHASHSEED=0 $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_1_patch.log \
	    $(ECO_PYTHON_OR) flow/eco/eco_patch.py --odb $(FLOW_DIR)/6_final.odb --synth $(ECO_FLOW_DIR)/1_synth.v \
	    --chains $(FLOW_DIR)/scan_chains.json --liberty $(CELL_LIB) \
	    --out-odb $@ --out-chains $(ECO_FLOW_DIR)/scan_chains.json --report $(ECO_FLOW_DIR)/eco_patch.json
	@grep "^eco:" $(ECO_FLOW_DIR)/eco_1_patch.log | grep -v " on clk"

eco-netlist: $(ECO_FLOW_DIR)/eco_1_patch.odb

# ---------------------------------------------------------------- placement and repair
$(ECO_STAMPS)/place: flow-force $(ECO_FLOW_DIR)/eco_1_patch.odb
	$(call stamp,$(ECO_FLOW_DIR)/eco_1_patch.odb flow/eco/eco_place.tcl flow/fence.tcl $(ECO_TCL))

$(ECO_FLOW_DIR)/eco_2_place.odb: $(ECO_STAMPS)/place
	$(ECO_ENV) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_2_place.log $(ECO_OPENROAD) flow/eco/eco_place.tcl
	@grep "^eco:\|^worst slack\|^tns" $(ECO_FLOW_DIR)/eco_2_place.log

eco-place: $(ECO_FLOW_DIR)/eco_2_place.odb

# ---------------------------------------------------------------- routing
$(ECO_STAMPS)/route: flow-force $(ECO_FLOW_DIR)/eco_2_place.odb
	$(call stamp,$(ECO_FLOW_DIR)/eco_2_place.odb flow/eco/eco_route.tcl flow/eco/eco_antennas.tcl $(ECO_TCL))

$(ECO_FLOW_DIR)/eco_3_route.odb: $(ECO_STAMPS)/route
	$(ECO_ENV) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_3_route.log $(ECO_OPENROAD) flow/eco/eco_route.tcl
	@grep "^eco:\|^worst slack\|DRT-0199\|ANT-0002" $(ECO_FLOW_DIR)/eco_3_route.log
	$(ECO_ENV) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_3_antennas.log $(ECO_OPENROAD) flow/eco/eco_antennas.tcl
	@grep "^eco:\|DRT-0199\|ANT-0002\|GRT-0015" $(ECO_FLOW_DIR)/eco_3_antennas.log

eco-route: $(ECO_FLOW_DIR)/eco_3_route.odb

# ---------------------------------------------------------------- slew and drive repair after routing
# The edited cells and nets are routed by the same two scripts, from and to
# the files that the environment names.
ECO_TIMING_ROUTE := ECO_ROUTE_IN=$(ECO_FLOW_DIR)/eco_4_edit.odb ECO_ROUTE_NETS=$(ECO_FLOW_DIR)/eco_timing_nets.txt \
                    ECO_ROUTE_CELLS=$(ECO_FLOW_DIR)/eco_timing_cells.txt ECO_ROUTE_OUT=$(ECO_FLOW_DIR)/eco_4_drt.odb \
                    ECO_ANTENNA_OUT=$(ECO_FLOW_DIR)/eco_4_route.odb

$(ECO_STAMPS)/timing: flow-force $(ECO_FLOW_DIR)/eco_3_route.odb
	$(call stamp,$(ECO_FLOW_DIR)/eco_3_route.odb flow/eco/eco_extract.tcl flow/eco/eco_timing.tcl flow/fanout.tcl flow/eco/eco_route.tcl flow/eco/eco_antennas.tcl $(ECO_TCL))

$(ECO_FLOW_DIR)/eco_4_route.odb: $(ECO_STAMPS)/timing
	$(ECO_ENV) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_3_extract.log $(ECO_OPENROAD) flow/eco/eco_extract.tcl
	$(ECO_ENV) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_4_timing.log $(ECO_OPENROAD) flow/eco/eco_timing.tcl
	@grep "^eco:\|^worst slack" $(ECO_FLOW_DIR)/eco_4_timing.log
	$(ECO_ENV) $(ECO_TIMING_ROUTE) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_4_route.log $(ECO_OPENROAD) flow/eco/eco_route.tcl
	$(ECO_ENV) $(ECO_TIMING_ROUTE) $(ECO_SESSION) $(ECO_FLOW_DIR)/eco_4_antennas.log $(ECO_OPENROAD) flow/eco/eco_antennas.tcl
	@grep "^eco:\|DRT-0199\|ANT-0002\|GRT-0015" $(ECO_FLOW_DIR)/eco_4_antennas.log

eco-timing: $(ECO_FLOW_DIR)/eco_4_route.odb

# ---------------------------------------------------------------- final database and parasitics
$(ECO_STAMPS)/final: flow-force $(ECO_FLOW_DIR)/eco_4_route.odb
	$(call stamp,$(ECO_FLOW_DIR)/eco_4_route.odb flow/eco/eco_final.tcl flow/final_timing.tcl $(ECO_TCL))

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_STAMPS)/final
	$(ECO_ENV) $(ECO_SESSION) $(ECO_FLOW_DIR)/6_final.log $(ECO_OPENROAD) flow/eco/eco_final.tcl
	for mode in func shift; do for corner in slow fast; do \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_DB=$(ECO_FLOW_DIR)/6_final.odb REPORT_SPEF=$(ECO_FLOW_DIR)/6_final_$$corner.spef \
	    REPORT_OUT=$(ECO_FLOW_DIR)/reports/6_final_$${mode}_$${corner}.rpt \
	        $(ECO_SESSION) $(ECO_FLOW_DIR)/6_timing_$${mode}_$${corner}.log $(ECO_OPENROAD) flow/final_timing.tcl || { status=$$?; rm -f $@; exit $$status; }; \
	done; done
	@grep -h "^final timing:\|^final fanout:" $(ECO_FLOW_DIR)/reports/6_final_*_*.rpt

$(ECO_FLOW_DIR)/6_final_slow.spef $(ECO_FLOW_DIR)/6_final_fast.spef: $(ECO_FLOW_DIR)/6_final.odb ;

# ---------------------------------------------------------------- slack of base and ECO
ECO_REPORTS := $(foreach folder,$(FLOW_DIR) $(ECO_FLOW_DIR),$(foreach mode,func shift,$(ECO_FLOW_DIR)/reports/$(notdir $(folder))_$(mode)_timing.rpt))

$(ECO_FLOW_DIR)/reports/%_func_timing.rpt $(ECO_FLOW_DIR)/reports/%_shift_timing.rpt: build/%/6_final.odb flow/eco/eco_report.tcl $(ECO_TCL)
	@mkdir -p $(@D)
	for mode in func shift; do \
	    REPORT_DIR=build/$* REPORT_MODE=$$mode REPORT_FILE=$(@D)/$*_$${mode}_timing.rpt \
	        $(ECO_SESSION) $(@D)/report_$*_$$mode.log $(ECO_OPENROAD) flow/eco/eco_report.tcl || exit $$?; \
	done

eco-report: $(ECO_REPORTS)

# ---------------------------------------------------------------- GDS
# Streamed as the base's GDS is, with the technology file's LEFs by
# absolute path so that KLayout keeps the vias.
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb
	@mkdir -p $(ECO_FLOW_DIR)/klayout
	sed -e 's|<lef-files></lef-files>|<lef-files>$(PLATFORM_DIR)/lef/sg13g2_tech.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef</lef-files><lef-files>$(SRAM_VIEWS)/lef/$(SRAM_NAME).lef</lef-files>|' \
	    -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' \
	    $(PLATFORM_DIR)/sg13g2.lyt > $(ECO_FLOW_DIR)/klayout/sg13g2.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' $(ECO_SESSION) $(ECO_FLOW_DIR)/6_gds.log \
	    $(ECO_PIN) klayout -zz -rd design_name=rdo_periphery \
	    -rd in_def=$(abspath $(ECO_FLOW_DIR))/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_FLOW_DIR))/klayout/sg13g2.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py
	@if grep -q "Invalid via name" $(ECO_FLOW_DIR)/6_gds.log; then \
	    echo "eco gds: vias lost while streaming, see $(ECO_FLOW_DIR)/6_gds.log"; rm -f $@; exit 1; fi

eco-final: $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.gds eco-report

# ---------------------------------------------------------------- project checks on the ECO
eco-check-scan: $(ECO_FLOW_DIR)/6_final.odb
	$(MAKE) --no-print-directory check-scan FINAL_ODB=$(ECO_FLOW_DIR)/6_final.odb \
	    SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.json CHECKS_DIR=build/checks-eco

eco-check-topmetal: $(ECO_FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory check-topmetal FINAL_GDS=$(ECO_FLOW_DIR)/6_final.gds CHECKS_DIR=build/checks-eco

eco-check-pins eco-check-floorplan: eco-check-%: $(ECO_FLOW_DIR)/6_final.odb
	$(MAKE) --no-print-directory check-$* FINAL_ODB=$(ECO_FLOW_DIR)/6_final.odb CHECKS_DIR=build/checks-eco

eco-check-clock: $(ECO_FLOW_DIR)/6_final.odb
	$(MAKE) --no-print-directory check-clock FINAL_ODB=$(ECO_FLOW_DIR)/6_final.odb CHECKS_DIR=build/checks-eco \
	    CLOCK_SPEF_SLOW=$(ECO_FLOW_DIR)/6_final_slow.spef CLOCK_SPEF_FAST=$(ECO_FLOW_DIR)/6_final_fast.spef

eco-checks: eco-check-scan eco-check-topmetal eco-check-pins eco-check-floorplan eco-check-clock

# Every project check of the base, on the ECO's database, views and RTL.
ECO_SIGNOFF_CONFIG := signoff/rdo_periphery_eco.toml
ECO_CHECK_VARS     := FINAL_ODB=$(ECO_FLOW_DIR)/6_final.odb FINAL_GDS=$(ECO_FLOW_DIR)/6_final.gds \
                      SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.json VIEWS_DB_DIR=$(ECO_FLOW_DIR) CHECKS_DIR=build/checks-eco \
                      CLOCK_SPEF_SLOW=$(ECO_FLOW_DIR)/6_final_slow.spef CLOCK_SPEF_FAST=$(ECO_FLOW_DIR)/6_final_fast.spef \
                      SIGNOFF_REPORT=build/signoff/rdo_periphery_eco/report.json XPROP_PATCH=eco/rtl.patch

eco-check-all: $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory check-all $(ECO_CHECK_VARS)

# ---------------------------------------------------------------- hand-off views
# The database is marked old in the inner make, so that it does not patch
# the sources afresh while another branch of make signoff reads them.
eco-views: $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_DB_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/6_final.odb -o $(ECO_FLOW_DIR)/6_final.gds

# ---------------------------------------------------------------- picture
$(ECO_FLOW_DIR)/reports/final.png: $(ECO_FLOW_DIR)/6_final.odb flow/final_image.tcl
	IMAGE_DB_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen $(ECO_SESSION) $(ECO_FLOW_DIR)/final_image.log $(ECO_OPENROAD) flow/final_image.tcl

eco-image: $(ECO_FLOW_DIR)/reports/final.png
