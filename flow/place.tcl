# ----------------------------------------------------------------------------
# place.tcl  Port buffers, global and detailed placement
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/2_floorplan.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
source flow/fence.tcl

# Scan enable and test bypass stay free during placement and repair, so that
# their nets get buffer trees and the shift paths are timed with the rest.
# Each sign-off mode holds them by its own case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------- global placement
buffer_ports -inputs -outputs

# The buffers of the bottom-edge ports stand at the foot of the central
# column, so they join its fence. The matrix ports' buffers stay free.
set block   [ord::get_db_block]
set central [$block findGroup central]
foreach bterm [$block getBTerms] {
    if {[string match mtx_* [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            $central addInst $inst
        }
    }
}

global_placement -timing_driven -density 0.62

# ---------------------------------------------------------------- mask hop registers
# The placer leaves a region's mask hop registers near the register file
# that feeds them, up to 730 um from the grant logic that they drive, which
# then waits for a 1.1 ns edge on a 212 fF wire (run 15). Each is set at the
# centre of its loads, so that the long wire is the one from the register
# file, which has a whole cycle.
#
# The loads of a region's sixteen registers have nearly the same centre, and
# the registers set one on top of the other left a pile that legalization
# spread by up to 19.4 um. Each keeps its own centre's height, and they are
# spread along it in the order of their centres, 24 um apart about the mean.
# Loads are followed through the buffers that timing-driven placement put
# on the net, which move with the register.
set dbu     [$block getDbUnitsPerMicron]
set pitch   [expr {round(24.0 * $dbu)}]
set targets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^g_region\[(\d)\]\.u_region\.column_mask\[\d+\]} [string map {\\ {}} [$inst getName]] -> region]} {
        continue
    }
    set sum_x   0
    set sum_y   0
    set loads   0
    set buffers {}
    set nets    [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || $load eq $inst} {
                continue
            }
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend buffers $load
                lappend nets [[$load findITerm X] getNet]
                continue
            }
            lassign [$load getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
    }
    if {$loads} {
        dict lappend targets $region [list $inst [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $buffers]
    }
}
set moved 0
dict for {region entries} $targets {
    set count  [llength $entries]
    set mean_x 0.0
    foreach entry $entries {
        set mean_x [expr {$mean_x + [lindex $entry 1] / double($count)}]
    }
    set rank 0
    foreach entry [lsort -integer -index 1 $entries] {
        lassign $entry inst x y buffers
        set x [expr {round($mean_x + ($rank - ($count - 1) / 2.0) * $pitch)}]
        foreach cell [list $inst {*}$buffers] {
            $cell setLocation $x $y
        }
        incr rank
        incr moved
    }
}
puts "mask hop registers: $moved set at their loads"

# ---------------------------------------------------------------- SRAM ties
# Each SRAM input that is tied has its own tie cell, which the placer pulls
# into the keep-out over the SRAM row, and legalization then moved one by
# 21.8 um. Each is set on the keep-out's top edge above its pin instead.
set keep_outs {}
foreach name {keep_out_left_srams keep_out_right_srams} {
    lappend keep_outs [lindex [[$block findRegion $name] getBoundaries] 0]
}
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend pins $load
                }
            }
        }
    }
    if {![llength $pins]} {
        continue
    }
    set on_sram 1
    set sum_x 0
    foreach pin $pins {
        if {![[[$pin getInst] getMaster] isBlock]} {
            set on_sram 0
            break
        }
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {!$on_sram} {
        continue
    }
    set x [expr {$sum_x / [llength $pins]}]
    foreach keep_out $keep_outs {
        if {$x >= [$keep_out xMin] && $x < [$keep_out xMax]} {
            $inst setLocation $x [$keep_out yMax]
            incr tied
        }
    }
}
puts "SRAM ties: $tied set above their pins"
estimate_parasitics -placement

# ---------------------------------------------------------------- electrical repair
repair_design
report_design_area

# Signals cross the notch without repeaters, but repair_design puts some on
# the wires that cross it. Each such buffer is set at the notch edge on its
# driver's side, so that it drives the crossing and legalization only has to
# fit it into the row beside it.
set notch [lindex [[$block findRegion keep_out_notch] getBoundaries] 0]
set moved 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock] || $x < [$notch xMin] || $x >= [$notch xMax] || $y >= [$notch yMax]} {
        continue
    }
    set driver_x $x
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal]} {
                    set driver_x [lindex [[$source getInst] getLocation] 0]
                }
            }
        }
    }
    if {$driver_x < ([$notch xMin] + [$notch xMax]) / 2} {
        $inst setLocation [expr {[$notch xMin] - [[$inst getMaster] getWidth]}] $y
    } else {
        $inst setLocation [$notch xMax] $y
    }
    incr moved
}
puts "notch: $moved repair buffers set at its edge"

# Repair buffers join no fence group, so those that landed inside the central
# column are added to it before legalization moves them out.
join_central_fence

# ---------------------------------------------------------------- detailed placement
# Every legalization's largest and mean move go to a report that the
# placement gate reads, because a long move means the global placer left
# cells where no row can take them.
proc legalize {step} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
    }
    detailed_placement
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    set worst 0
    set worst_name ""
    dict for {inst location} $before {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set total [expr {$total + $move}]
        if {$move > $worst} {
            set worst $move
            set worst_name [$inst getName]
        }
    }
    set mean [expr {$total / max(1, [dict size $before])}]
    set long [open build/rdo_periphery/reports/place_long_moves.txt a]
    dict for {inst location} $before {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$move > 3 * 3.78} {
            set group [$inst getGroup]
            puts $long [format "%-14s %-40s %-16s %8.2f %8.2f -> %8.2f %8.2f  %7.2f  %s" $step [$inst getName] \
                [[$inst getMaster] getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $move [expr {$group eq "NULL" ? "-" : [$group getName]}]]
        }
    }
    close $long
    set report [open build/rdo_periphery/reports/place_legalization.txt a]
    puts $report [format "%-16s cells %6d  mean %7.3f um  largest %7.3f um  (%s)" \
        $step [dict size $before] $mean $worst $worst_name]
    close $report
}

file delete build/rdo_periphery/reports/place_legalization.txt build/rdo_periphery/reports/place_long_moves.txt
legalize global

# ---------------------------------------------------------------- setup repair
# New buffers that land in the central column join its fence, or
# legalization pushes them out of it (68.7 um for one in run 16).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
join_central_fence
legalize setup_repair
optimize_mirroring
check_placement -verbose
global_connect
write_db build/rdo_periphery/3_place.odb
