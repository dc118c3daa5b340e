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
# The global router skips every net that has wires, and takes the guides
# that the database holds. The changed nets lose wires and guides first,
# so that it routes exactly those. start_incremental is no use here, since
# from a read database it reroutes none of them.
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
# The fill is already in place from the placement stage. Antenna diodes
# are not inserted ahead of routing, since they would need the fill moved;
# the routed wires are checked instead.
write_db $eco/eco_3_grt.odb
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $eco/maze.log -verbose 1]
detailed_route {*}$route_args

# ---------------------------------------------------------------- antennas
# Each round frees the fill within 10 um of every gate that breaks the
# rule, so that repair_antennas can place a diode beside it, and puts the
# fill back around the diodes. detailed_route then reroutes only the nets
# that changed in this session.
source flow/eco/eco_fill.tcl
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $reports/antennas_$round.rpt
    set boxes {}
    set report [open $reports/antennas_$round.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)/\S+\s} $line -> inst_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                set box [$inst getBBox]
                lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    close $report
    puts "eco: antenna round $round, [llength $boxes] gates"
    if {![llength $boxes]} {
        break
    }
    set records [eco_fill_aside $block $boxes]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    lassign [eco_fill_back $block $records] fill_kept fill_removed fill_added
    puts "eco: antenna round $round, fill kept $fill_kept, removed $fill_removed, added $fill_added"
    check_placement
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt
global_connect
write_db $eco/eco_3_route.odb
