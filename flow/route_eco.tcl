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
source flow/fanout.tcl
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
set capacitance_drivers [dict create]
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
    dict set capacitance_drivers [$inst getName] 1
    puts "route_eco: [$inst getName]/$pin_name buffered"
}
puts "route_eco: [llength $drivers] drivers buffered"

# ---------------------------------------------------------------- slew
# A long wire can break a load's slew limit at slow with its driver under
# the capacitance limit (2.768 ns against 2.507 at two loads of one gate in
# run 27). Each driver of a net whose slew comes within 3% of a limit gets
# a buffer beside it in the same way, unless its driver was buffered above,
# whose stub keeps the long wire's parasitics until the next extraction.
# The buffers are kept from the timing repair below, which may otherwise
# remove them again.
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
    if {[dict exists $capacitance_drivers [[$driver getInst] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name route_slew_buffer_$index -net_name route_slew_net_$index
    puts "route_eco: [[$driver getInst] getName]/[[$driver getMTerm] getName] buffered for slew"
    incr index
}
# insert_buffer appends a number to the name that it is given.
set slew_buffers [get_cells -quiet route_slew_buffer_*]
if {[llength $slew_buffers]} {
    set_dont_touch $slew_buffers
}
puts "route_eco: $index drivers buffered for slew"

# ---------------------------------------------------------------- fanout
split_fanout route_eco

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
