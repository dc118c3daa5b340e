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

# A buffer or inverter whose every neighbour is a fence member joins too,
# wherever it stands. Repair puts such cells just outside the column, in the
# SRAM keep-out, and legalization would take them past the side box.
proc central_only_neighbours {central inst} {
    set neighbours 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[$other_inst getGroup] ne $central} {
                return 0
            }
            incr neighbours
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
    }
    return [expr {$neighbours > 0}]
}

proc join_central_fence {{insts {}}} {
    set block   [ord::get_db_block]
    set central [$block findGroup central]
    set joined  0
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
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend outside $inst
        }
    }

    # Chains of buffers join from the fence outwards.
    set adjacent 0
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $outside {
            if {[central_only_neighbours $central $inst]} {
                $central addInst $inst
                incr adjacent
                set changed 1
            } else {
                lappend left $inst
            }
        }
        set outside $left
    }
    puts "central fence: $joined cells joined inside it, $adjacent buffers joined by their nets"
}
