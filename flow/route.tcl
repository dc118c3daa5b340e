# ----------------------------------------------------------------------------
# route.tcl  Global route and functional repair
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/4_cts.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
source flow/fence.tcl
source flow/repair.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports build/rdo_periphery/reports
file mkdir $reports

# ---------------------------------------------------------------- SRAM outputs
# An SRAM output may drive at most 64 fF, and read-data wires of up to
# 350 um from the pin edge reached 74 fF at sign-off's slow parasitics
# (run 07). Each output whose loads lie more than 40 um away gets a buffer
# just above the halo, so the macro pin drives a short stub only.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inserted 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set top [expr {[[$inst getBBox] yMax] + 14 * $dbu}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set far 0
        foreach load [$net getITerms] {
            lassign [[$load getInst] getLocation] load_x load_y
            if {[$load getInst] ne $inst && abs($load_x - $x) + abs($load_y - [$pin_box yMax]) > 40 * $dbu} {
                set far 1
            }
        }
        if {$far} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$top / double($dbu)}]] \
                -buffer_name sram_output_buffer_$inserted -net_name sram_output_$inserted
            incr inserted
        }
    }
}
puts "SRAM output buffers: $inserted"
join_central_fence
detailed_placement -max_displacement {1000 200}

# ---------------------------------------------------------------- global route
# Metal1 carries the rails only. Crowding Metal2 slows the detailed router,
# so its global capacity is cut most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# ---------------------------------------------------------------- repair on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The SRAM outputs' 64 fF limit was missed by up to 16 fF on long read-data
# wires (run 07), so capacitance is repaired with a margin. The timing
# margins cover the routing estimate's optimism on nine in ten of the
# endpoints nearest to failing (specification, section 10.9). Shift mode is
# repaired under its own constraints in route_shift.tcl.
global_route -start_incremental
repair_design -cap_margin 30 -slew_margin 20
repair_setup 0.05
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
join_central_fence
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db build/rdo_periphery/5_1_1_grt_func.odb
