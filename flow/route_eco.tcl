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
source flow/route_changed.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports build/rdo_periphery/reports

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

# ---------------------------------------------------------------- slew
# A long wire can break a load's slew limit at slow with its driver under
# the capacitance limit (2.768 ns against 2.507 at two loads of one gate in
# run 27). Each driver of a net whose slew comes within 3% of a limit gets
# a buffer beside it in the same way. The buffers are kept from the timing
# repair below, which may otherwise remove them again.
set_max_transition [expr {0.97 * 2.5074}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set violators [sta::redirect_string_end]
set_max_transition 2.5074 [current_design]
set slew_nets [dict create]
foreach {line inst_name pin_name} [regexp -all -inline -line {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "route_eco: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getSigType] eq "CLOCK"} {
        error "route_eco: clock net [$net getName] is near its slew limit"
    }
    dict set slew_nets [$net getName] $net
}
set index 0
dict for {name net} $slew_nets {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "route_eco: net $name has no driving cell"
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
    puts "route_eco: [[$driver getInst] getName]/[[$driver getMTerm] getName] buffered for slew"
    incr index
}
# insert_buffer appends a number to the name that it is given.
set slew_buffers [get_cells -quiet eco_slew_buffer_*]
if {[llength $slew_buffers]} {
    set_dont_touch $slew_buffers
}
puts "route_eco: $index drivers buffered for slew"

# ---------------------------------------------------------------- fanout
# The Liberty counts an antenna diode's pin as a load (default_fanout_load
# 1), so the routing stage's diodes can take a driver that repair left at
# the limit of 8 over it (place14757 in run 21, 8 loads and 3 diodes). Each
# such driver gets a buffer beside it that takes the farther half of its
# loads. A diode lies beside the gate that it guards, so the two move
# together and each long wire keeps its diode.
sta::redirect_string_begin
report_check_types -max_fanout -violators -verbose
set violators [sta::redirect_string_end]
set limits [regexp -all -inline -line {^max fanout\s+(\d+)} $violators]
set index  0
foreach {line pin_name} [regexp -all -inline -line {^Pin (\S+)} $violators] {line limit} $limits {
    set inst NULL
    if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "route_eco: $pin_name is not an instance pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getSigType] eq "CLOCK"} {
        error "route_eco: clock net [$net getName] is over its fanout limit"
    }
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
        }
    }
    # The farthest loads go to buffers of up to limit loads each, until the
    # driver's own loads and its buffers are within the limit. Antenna
    # repair put 13 diodes on one reset net in run 27.
    set count  [llength $loads]
    set sorted [lsort -real -decreasing -index 0 $loads]
    set taken  0
    set added  0
    while {$count - $taken + $added > $limit} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] fanout_buffer_$index]
        set output [odb::dbNet_create $block fanout_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set group [lrange $sorted $taken [expr {$taken + $limit - 1}]]
        foreach load $group {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "route_eco: $pin_name drove $count loads against $limit, fanout_buffer_$index took [llength $group]"
        incr taken [llength $group]
        incr added
        incr index
    }
}
puts "route_eco: $index drivers over their fanout limit buffered"

# ---------------------------------------------------------------- timing
# Setup at slow on maximum wires and hold at fast on minimum wires, with the
# margins of specification section 10. Shift mode follows in
# route_eco_shift.tcl under its own constraints.
repair_timing -setup -setup_margin 0.02 -repair_tns 100
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.02
if {[llength $slew_buffers]} {
    unset_dont_touch $slew_buffers
}
puts "route_eco: after repair, changed nets unannotated"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

route_changed $masters route_eco
write_db build/rdo_periphery/5_2_1_eco_func.odb
