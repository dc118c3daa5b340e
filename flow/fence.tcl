# ----------------------------------------------------------------------------
# fence.tcl  New cells inside the central column join its fence
# ----------------------------------------------------------------------------

# Repair, tree and hold cells join no group, and the fence is exclusive, so
# legalization would push those that landed inside it out of the column.
# A list of cells limits the search to them.
proc join_central_fence {{insts {}}} {
    set block   [ord::get_db_block]
    set central [$block findGroup central]
    set fence   [lindex [[$central getRegion] getBoundaries] 0]
    set joined  0
    if {![llength $insts]} {
        set insts [$block getInsts]
    }
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            $central addInst $inst
            incr joined
        }
    }
    puts "central fence: $joined cells joined"
}
