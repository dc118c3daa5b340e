# ----------------------------------------------------------------------------
# cts_shift.tcl  Hold repair in shift mode after the tree
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/4_1_cts.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/parasitics.tcl
set_corner_rc
source flow/fence.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# In shift both clock ports carry the scan clock, so the register-port
# crossings and outputs become same-clock paths with hold checks. The
# functional repair does not see them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.06 -setup_margin 0.0

join_central_fence
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db build/rdo_periphery/4_cts.odb
