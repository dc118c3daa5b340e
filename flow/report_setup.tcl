# ----------------------------------------------------------------------------
# report_setup.tcl  Database, constraints and parasitics for reports
# ----------------------------------------------------------------------------
set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
read_db build/rdo_periphery/$stage.odb
source flow/kit.tcl
source flow/parasitics.tcl
set_corner_rc

# The parasitics come before the constraints, because the SDC picks the
# register nearest the mean clock arrival as its port reference when it is
# read.
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef -corner slow build/rdo_periphery/6_final_slow.spef
    read_spef -corner fast build/rdo_periphery/6_final_fast.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
