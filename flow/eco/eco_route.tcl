# ----------------------------------------------------------------------------
# eco_route.tcl  Incremental routing of the patched nets
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
set route_in  [expr {[info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "$eco/eco_2_place.odb"}]
set route_out [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "$eco/eco_3_drt.odb"}]
read_db $route_in
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
set reports $eco/reports
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------- changed nets
# The nets whose pins changed in the patch, and every net of a patch or
# repair cell or of a base cell that repair resized or moved, lose their
# wires and are routed again.
set block [ord::get_db_block]
set changed [dict create]
set net_list [expr {[info exists ::env(ECO_ROUTE_NETS)] ? $::env(ECO_ROUTE_NETS) : "$eco/eco_nets.txt"}]
foreach name [split [string trim [read [open $net_list]]] "\n"] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net ne "NULL"} {
        dict set changed [$net getName] $net
    }
}
set cell_lists [expr {[info exists ::env(ECO_ROUTE_CELLS)] ? $::env(ECO_ROUTE_CELLS) : "$eco/eco_cells_placed.txt $eco/eco_cells_moved.txt"}]
set cell_names {}
foreach cell_list $cell_lists {
    lappend cell_names {*}[split [string trim [read [open $cell_list]]] "\n"]
}
foreach name $cell_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
puts "eco: [dict size $changed] nets to route again"

# ---------------------------------------------------------------- global route
# The global router skips every net that has wires, and takes the guides
# that the database holds. The changed nets lose wires and guides first,
# so that it routes exactly those. global_route -start_incremental from the
# read database rerouted none of them, whether started before or after
# their wires were taken off.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
global_route -congestion_report_file $reports/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------- detailed route
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $eco/maze.log -verbose 1]
detailed_route {*}$route_args
check_antennas -report_file $reports/antennas_0.rpt
dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        error "eco_route: net $name is not routed"
    }
}
write_db $route_out
