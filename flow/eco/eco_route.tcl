# ----------------------------------------------------------------------------
# eco_route.tcl  Incremental routing of the patched nets
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
read_db $eco/eco_2_place.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set reports $eco/reports
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------- changed nets
# The nets whose pins changed in the patch, and every net of a patch or
# repair cell, lose their wires and are routed again.
set block [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $eco/eco_nets.txt]]] "\n"] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net ne "NULL"} {
        dict set changed [$net getName] $net
    }
}
foreach name [split [string trim [read [open $eco/eco_cells_placed.txt]]] "\n"] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
puts "eco: [dict size $changed] nets to route again"

# ---------------------------------------------------------------- global route
# Each pin is joined again after start_incremental, so that the router's
# callbacks mark the net for rerouting.
global_route -start_incremental
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -verbose

# ---------------------------------------------------------------- antennas and fill
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $eco/eco_3_grt.odb

# ---------------------------------------------------------------- detailed route
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $eco/maze.log -verbose 1]
detailed_route {*}$route_args

# The base's antenna rounds, at most three
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt
global_connect
write_db $eco/eco_3_route.odb
