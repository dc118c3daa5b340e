# ----------------------------------------------------------------------------
# route_eco.tcl  Post-route repair on sign-off's parasitics
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/5_route.odb
source flow/kit.tcl
source flow/parasitics.tcl
set_corner_rc

# ---------------------------------------------------------------- parasitics
# The routed wires at sign-off's scale, extracted by route_eco_check.tcl.
# They are read before the constraints, because the SDC picks the register
# nearest the mean clock arrival as the port delays' reference when it is
# read. Read before the SPEF, it picked one 21 ps off sign-off's (run 17).
# Nets that the repair changes lose their annotation until the final
# extraction.
read_spef -corner slow build/rdo_periphery/5_2_eco_check_slow.spef
read_spef -corner fast build/rdo_periphery/5_2_eco_check_fast.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/fence.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports build/rdo_periphery/reports

# Scan enable stays free for hold repair, as in the earlier stages.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

puts "route_eco: before repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}

# The incremental router must be started before the edits, or it does not
# see the new stub nets and leaves them open.
global_route -start_incremental

# ---------------------------------------------------------------- capacitance
# Each driver within 3% of its limit gets a buffer beside it that takes all
# of its loads, so that the driver sees a stub and the long wire a stronger
# driver.
set report  [open $reports/eco_capacitance.rpt]
set drivers {}
while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        lappend drivers [list [string map {[ \\[ ] \\]} $inst_name] $pin_name]
    }
}
close $report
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

# ---------------------------------------------------------------- timing
# Setup at slow on maximum wires and hold at fast on minimum wires, with the
# margins of specification section 10.
repair_timing -setup -setup_margin 0.02 -repair_tns 100
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.02
puts "route_eco: after repair, changed nets unannotated"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "route_eco: [llength $changed] cells added or resized"

# ---------------------------------------------------------------- legalize
# Only the changed cells move: every other cell is locked around the
# legalization, and the fill under them steps aside.
if {[llength $changed]} {
    remove_fillers
    set moving [dict create]
    foreach inst $changed {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Antenna diodes of the routing stage stand in the fence without
    # joining it, and one on its edge would fail the region check.
    join_central_fence $changed
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    # ------------------------------------------------------------ incremental route
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $net]} {
                continue
            }
            dict set touched $net 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "route_eco: [dict size $touched] nets to route again"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[llength $changed]} {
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
    dict for {net flag} $touched {
        if {[$net getWire] eq "NULL"} {
            error "route_eco: net [$net getName] is not routed"
        }
    }
}
write_db build/rdo_periphery/5_2_eco.odb
