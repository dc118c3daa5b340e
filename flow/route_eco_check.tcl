# ----------------------------------------------------------------------------
# route_eco_check.tcl  Routed parasitics at sign-off's corners
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/5_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports build/rdo_periphery/reports

# ---------------------------------------------------------------- extraction
# Extraction rewrites the wires in a way that the detailed router then
# refuses (DRT-1010), so it runs in a session of its own. The repair reads
# the two corners' files.
source flow/parasitics.tcl
write_corner_spef build/rdo_periphery/5_2_eco_check

# ---------------------------------------------------------------- capacitance
# Every pin that comes within 3% of its limit at slow counts as a violation,
# so the slow corner's capacitance is read 1 / 0.97 times higher here.
adjust_rc -res_factor [dict get $parasitic_corners slow resistance] \
    -cc_factor [expr {[dict get $parasitic_corners slow capacitance] / 0.97}] \
    -gndc_factor [expr {[dict get $parasitic_corners slow capacitance] / 0.97}]
write_spef build/rdo_periphery/5_2_eco_check_margin.spef
read_spef -corner slow build/rdo_periphery/5_2_eco_check_margin.spef

sta::redirect_file_begin $reports/eco_capacitance.rpt
report_check_types -max_capacitance -violators -scenes slow -digits 4
sta::redirect_file_end
