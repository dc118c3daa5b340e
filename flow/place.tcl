# ----------------------------------------------------------------------------
# place.tcl  Port buffers, global and detailed placement
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/2_floorplan.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
source $platform/setRC.tcl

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
set fence   [lindex [[$central getRegion] getBoundaries] 0]
set joined  0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $central addInst $inst
        incr joined
    }
}
puts "central fence: $joined repair cells joined"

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
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
legalize setup_repair
optimize_mirroring
check_placement -verbose
global_connect
write_db build/rdo_periphery/3_place.odb
