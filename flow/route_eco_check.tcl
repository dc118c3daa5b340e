# ----------------------------------------------------------------------------
# route_eco_check.tcl  Capacitance of the routed database at sign-off's scale
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/5_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports build/rdo_periphery/reports

# ---------------------------------------------------------------- extraction
# Extraction rewrites the wires in a way that the detailed router then
# refuses (DRT-1010), so it runs in a session of its own.
#
# Sign-off reads the slow corner's wires at 1.12 times the nominal
# capacitance. The extraction is scaled by 1.12 / 0.97, so that every pin
# that comes within 3% of its limit there shows as a violation here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.155 -gndc_factor 1.155
write_spef build/rdo_periphery/5_2_eco_check.spef
read_spef -corner slow build/rdo_periphery/5_2_eco_check.spef

sta::redirect_file_begin $reports/eco_capacitance.rpt
report_check_types -max_capacitance -violators -scenes slow -digits 4
sta::redirect_file_end

