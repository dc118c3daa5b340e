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
# Each round puts a diode on every gate that breaks the rule, in the place
# of the nearest fill cell wide enough within 20 um, and the detailed route
# of the same session then reroutes only those nets. repair_antennas is not
# used because it stopped in its own reroute on this database, and because
# it legalizes the diodes over the fill.
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set width  [$diode getWidth]
set reach  [expr {20 * $dbu}]
set fills  {}
foreach name {sg13g2_fill_2 sg13g2_fill_1} {
    lappend fills [[ord::get_db] findMaster $name]
}
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $reports/antennas_$round.rpt
    set gates {}
    set net_name ""
    set report [open $reports/antennas_$round.rpt]
    while {[gets $report line] >= 0} {
        regexp {^Net:\s+(\S+)} $line -> net_name
        if {[regexp {^\s+Pin:\s+(\S+)/\S+\s} $line -> inst_name]} {
            lappend gates [list $net_name $inst_name]
        }
    }
    close $report
    puts "eco: antenna round $round, [llength $gates] gates"
    if {![llength $gates]} {
        break
    }

    set spare [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" && [[$inst getMaster] getWidth] >= $width} {
            dict lappend spare [lindex [$inst getLocation] 1] $inst
        }
    }
    foreach gate [lsort -unique $gates] {
        lassign $gate net_name inst_name
        set net  [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        lassign [$inst getLocation] gate_x gate_y
        set best ""
        set best_distance $reach
        dict for {row candidates} $spare {
            if {abs($row - $gate_y) > $reach} {
                continue
            }
            foreach candidate $candidates {
                lassign [$candidate getLocation] x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts "eco: no fill within 20 um of $inst_name for a diode"
            continue
        }
        lassign [$best getLocation] x y
        set orient [$best getOrient]
        set right [expr {$x + [[$best getMaster] getWidth]}]
        dict set spare $y [lsearch -all -inline -not -exact [dict get $spare $y] $best]
        odb::dbInst_destroy $best
        set cell [odb::dbInst_create $block $diode ECO_DIODE_[incr diodes]]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set free [expr {$x + $width}]
        while {$free < $right} {
            foreach fill $fills {
                if {$free + [$fill getWidth] <= $right} {
                    break
                }
            }
            set piece [odb::dbInst_create $block $fill ECO_FILL_DIODE_${diodes}_$free]
            $piece setOrient $orient
            $piece setLocation $free $y
            $piece setPlacementStatus PLACED
            set free [expr {$free + [$fill getWidth]}]
        }
    }
    puts "eco: antenna round $round, $diodes diodes in all"
    check_placement
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/antennas.rpt
global_connect
write_db $eco/eco_3_route.odb
