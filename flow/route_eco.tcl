# ----------------------------------------------------------------------------
# route_eco.tcl  Last capacitance repairs on the routed database
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/5_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source flow/fence.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports build/rdo_periphery/reports

# ---------------------------------------------------------------- buffers
# Each such driver gets a buffer beside it that takes all of its loads, so
# that the driver sees a stub and the long wire a stronger driver.
set report  [open $reports/eco_capacitance.rpt]
set drivers {}
while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        lappend drivers [list [string map {[ \\[ ] \\]} $inst_name] $pin_name]
    }
}
close $report

# The incremental router must be started before the edits, or it does not
# see the new stub nets and leaves them open.
if {[llength $drivers]} {
    global_route -start_incremental
}
foreach driver $drivers {
    lassign $driver inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "route_eco: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    lassign [$inst getLocation] x y
    set index [lsearch -exact $drivers $driver]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_capacitance_buffer_$index -net_name eco_capacitance_net_$index
    puts "route_eco: [$inst getName]/$pin_name buffered"
}
puts "route_eco: [llength $drivers] drivers buffered"

# ---------------------------------------------------------------- legalize
# Only the new buffers move: every other cell is locked around the
# legalization, and the fill under the new cells steps aside.
if {[llength $drivers]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_capacitance_buffer_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_central_fence
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    # ------------------------------------------------------------ incremental route
    # insert_buffer may append a number to the names given, so the touched
    # nets are found from the new buffers' pins.
    set touched {}
    foreach inst [$block getInsts] {
        if {![string match eco_capacitance_buffer_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            lappend touched $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    set route_args [list -output_drc $reports/route_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args

    # The rerouted nets can break antenna rules again, so diodes are added
    # and routed as in the routing stage.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route {*}$route_args
    }
    check_antennas -report_file $reports/antennas_eco.rpt
    foreach net $touched {
        if {[$net getWire] eq "NULL"} {
            error "route_eco: net [$net getName] is not routed"
        }
    }
}
write_db build/rdo_periphery/5_2_eco.odb
