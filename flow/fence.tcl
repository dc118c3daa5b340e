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

proc join_central_fence {{insts {}}} {
    set block   [ord::get_db_block]
    set central [$block findGroup central]
    set joined  0
    if {![llength $insts]} {
        set insts [$block getInsts]
    }
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[in_central_fence $central $x $y]} {
            $central addInst $inst
            incr joined
        }
    }
    puts "central fence: $joined cells joined"
}
