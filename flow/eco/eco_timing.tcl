# ----------------------------------------------------------------------------
# eco_timing.tcl  Slew and drive repair on the routed ECO
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
read_db $eco/eco_3_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
source flow/fanout.tcl
set_corner_rc
set reports $eco/reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- parasitics
# Timed as sign-off times it, with extracted wires and 5% OCV. Coupling to
# the new nets doubled the capacitance of some base wires that run beside
# them, which no placement estimate shows.
read_spef -corner slow $eco/eco_3_route_slow.spef
read_spef -corner fast $eco/eco_3_route_fast.spef
set_timing_derate -late 1.05
set_timing_derate -early 0.95
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc slew_drivers {block limit_file} {
    sta::redirect_file_begin $limit_file
    report_check_types -max_slew -violators -scenes slow
    sta::redirect_file_end
    set drivers [dict create]
    set report [open $limit_file]
    while {[gets $report line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco_timing: no instance $inst_name"
        }
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $net]
            }
        }
    }
    close $report
    return $drivers
}

# ---------------------------------------------------------------- drivers over the slew limit
set new_cells [dict create]
foreach name [split [string trim [read [open $eco/eco_cells_placed.txt]]] "\n"] {
    dict set new_cells $name 1
}
set over_limit [slew_drivers $block $reports/eco_timing_slew.rpt]

# Patch cells whose output slew at slow exceeds 1 ns drive long wires
# with a drive strength of 1, and set the worst setup path of run B.
set_max_transition 1.0 [current_design]
set slow_patch [slew_drivers $block $reports/eco_timing_slow.rpt]

# A base gate that the patch keeps, or one that a patch cell now drives,
# can drive a long wire with a drive strength of 1: a NAND4 of 1.25 ns into
# a patch cell and a NOR2 of 0.84 ns from one into done_fault on the worst
# setup path at 585.90 um. Such a gate is resized as a patch cell is, or
# buffered where the library has no larger size (nand4_1, a221oi_1).
proc touches_patch {inst new_cells} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $new_cells [[$other getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# ---------------------------------------------------------------- edits
set changed {}
set buffers 0
set resized 0
dict for {name entry} [dict merge $slow_patch $over_limit] {
    lassign $entry inst net
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> stem size]} {
        set candidate [[ord::get_db] findMaster ${stem}_[expr {$size * 2}]]
        if {$candidate ne "NULL"} {
            set larger $candidate
        }
    }
    set near_patch [expr {[dict exists $new_cells $name] || [touches_patch $inst $new_cells]}]
    if {$larger ne "" && $near_patch} {
        $inst swapMaster $larger
        lappend changed $inst
        incr resized
        puts "eco: $name $master -> [$larger getName]"
    } elseif {[dict exists $over_limit $name] || $near_patch} {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_slew_buffer_$buffers -net_name eco_slew_net_$buffers
        incr buffers
        puts "eco: $name drives [$net getName], buffered"
    }
}

# ---------------------------------------------------------------- fanout
# Antenna repair after the ECO's routing can take a base driver over the
# fanout limit with the diodes of its new loads (9 of 8 at 585.90 um).
split_fanout eco

foreach inst [$block getInsts] {
    if {[string match eco_slew_buffer_* [$inst getName]] || [string match eco_fanout_buffer_* [$inst getName]]} {
        lappend changed $inst
    }
}
puts "eco: $resized cells resized, $buffers buffers inserted"

# ---------------------------------------------------------------- legalize
remove_fillers
set moving [dict create]
foreach inst $changed {
    dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {300 60}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ---------------------------------------------------------------- nets to route again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
set handle [open $eco/eco_timing_nets.txt w]
puts $handle [join [dict keys $nets] "\n"]
close $handle
set handle [open $eco/eco_timing_cells.txt w]
foreach inst $changed {
    puts $handle [$inst getName]
}
close $handle
puts "eco: [dict size $nets] nets to route again"
write_db $eco/eco_4_edit.odb
