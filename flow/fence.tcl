# ----------------------------------------------------------------------------
# fence.tcl  New cells inside the central fence join its group
# ----------------------------------------------------------------------------

# Repair, tree and hold cells join no group, and the fence is exclusive, so
# legalization would push those that landed inside it out of the column.
# The fence has two boxes, the column and a side box above the left SRAMs.
# A list of cells limits the search to them.
proc in_central_fence {central x y} {
    foreach box [[$central getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A buffer or inverter within 60 um of the fence whose loads are all fence
# members joins too, and so in turn does each such buffer that only feeds
# them. Repair puts them just outside the column, in the SRAM keep-out,
# where legalization would take them past the side box. Repeaters farther
# out keep their places, or a long wire into the column loses its chain
# (run 27). Clock nets are left alone, so that the hand-built trunk keeps
# its places.
proc near_central_fence {central inst} {
    lassign [$inst getLocation] x y
    set reach [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box [[$central getRegion] getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx + $dy <= $reach} {
            return 1
        }
    }
    return 0
}

# Repair can also leave a cell in the keep-out corner under the side box,
# which a hard blockage covers and the fence and the SRAMs surround, so
# that legalization would take it past the side box (108 to 159 um at
# 585.90 um). Such a cell joins the fence whatever it drives.
proc in_blockage {inst} {
    lassign [$inst getLocation] x y
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc feeds_central_only {central inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[[$other getInst] getGroup] ne $central} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# A buffer joined from outside is set at the centre of its loads, or at the
# nearest point of the nearest box if that centre lies outside,
# so that legalization only has to fit it into a row there. The corner
# nearest the SRAM keep-out is already the densest part of the column.
proc move_into_central_fence {central inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getGroup] eq $central} {
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count} {
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
    } else {
        lassign [$inst getLocation] x y
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach box [[$central getRegion] getBoundaries] {
        set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $new_x $new_y]
        }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
}

proc join_central_fence {{insts {}}} {
    set block   [ord::get_db_block]
    set central [$block findGroup central]
    set joined  0
    set cornered 0
    if {![llength $insts]} {
        set insts [$block getInsts]
    }
    set outside {}
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[in_central_fence $central $x $y]} {
            $central addInst $inst
            incr joined
        } elseif {[in_blockage $inst]} {
            $central addInst $inst
            move_into_central_fence $central $inst
            incr cornered
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && [near_central_fence $central $inst]} {
            lappend outside $inst
        }
    }

    set adjacent 0
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $outside {
            if {[feeds_central_only $central $inst]} {
                $central addInst $inst
                move_into_central_fence $central $inst
                incr adjacent
                set changed 1
            } else {
                lappend left $inst
            }
        }
        set outside $left
    }
    puts "central fence: $joined cells joined inside it, $cornered from the keep-out corner, $adjacent buffers joined by their loads"
}
