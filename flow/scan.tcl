# ----------------------------------------------------------------------------
# scan.tcl  Electrical repair and legalization after stitching
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/3_1_scan_stitched.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
source flow/fence.tcl

# Shift paths are timed with the functional clocks while the test inputs
# are free, as in placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------- chain wires
global_connect
estimate_parasitics -placement
repair_design
join_central_fence
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect
report_design_area
write_db build/rdo_periphery/3_scan.odb
