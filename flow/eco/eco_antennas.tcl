# ----------------------------------------------------------------------------
# eco_antennas.tcl  Antenna diodes on the routed ECO database
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
set antenna_in  [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "$eco/eco_3_drt.odb"}]
set antenna_out [expr {[info exists ::env(ECO_ANTENNA_OUT)] ? $::env(ECO_ANTENNA_OUT) : "$eco/eco_3_route.odb"}]
read_db $antenna_in
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
set reports $eco/reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------- router state
# repair_antennas reroutes its nets through the global router, which gets
# the guides of the read database from an empty incremental step.
global_route -start_incremental
global_route -end_incremental

# ---------------------------------------------------------------- diodes
# As in the base's routing stage, the fill steps aside for the diodes, and
# the detailed router reroutes their nets, in up to three rounds.
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $eco/maze.log -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antennas_$round.rpt]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
set violations [check_antennas -report_file $reports/antennas.rpt]
puts "eco: $violations antenna nets after [expr {$round - 1}] rounds"
check_placement
global_connect
write_db $antenna_out
