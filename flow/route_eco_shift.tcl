# ----------------------------------------------------------------------------
# route_eco_shift.tcl  Shift-mode hold repair on sign-off's parasitics
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/5_2_1_eco_func.odb
source flow/kit.tcl
source flow/parasitics.tcl
set_corner_rc

# ---------------------------------------------------------------- parasitics
# The extraction of the routed database, read before the constraints as in
# route_eco.tcl. Nets that the functional repair changed have no
# parasitics, so their hold reads early, which errs on the safe side.
read_spef -corner slow build/rdo_periphery/5_2_eco_check_slow.spef
read_spef -corner fast build/rdo_periphery/5_2_eco_check_fast.spef
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/fence.tcl
source flow/fanout.tcl
source flow/route_changed.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

puts "route_eco_shift: before repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}
global_route -start_incremental

# ---------------------------------------------------------------- fanout
split_fanout route_eco_shift

# ---------------------------------------------------------------- hold repair
repair_timing -hold -hold_margin 0.02 -setup_margin 0.02
puts "route_eco_shift: after repair, changed nets unannotated"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

route_changed $masters route_eco_shift
write_db build/rdo_periphery/5_2_eco.odb
