# ----------------------------------------------------------------------------
# eco_fill.tcl  Fill set aside and put back around ECO cells
# ----------------------------------------------------------------------------

# Removes the fill cells that overlap one of the boxes given, or every fill
# cell when no box is given, and returns them as records.
proc eco_fill_aside {block {boxes {}}} {
    set records {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {[llength $boxes]} {
            set hit 0
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                continue
            }
        }
        lappend records [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $records
}

# Puts back every fill cell that no other cell now overlaps, under its own
# name and place, and fills the free rest of each other one with the widest
# fill cells that fit, named ECO_FILL_n. Returns kept, removed and added.
proc eco_fill_back {block records} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set fill_masters {}
    foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
        set master [[ord::get_db] findMaster $name]
        lappend fill_masters [list $master [$master getWidth]]
    }
    set serial 0
    while {[$block findInst ECO_FILL_[expr {$serial + 1}]] ne "NULL"} {
        incr serial
    }

    set kept 0
    set removed 0
    set added 0
    foreach record $records {
        lassign $record name master x y orient status
        set right [expr {$x + [$master getWidth]}]
        set spans {}
        if {[dict exists $taken $y]} {
            foreach span [lsort -integer -index 0 [dict get $taken $y]] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    lappend spans $span
                }
            }
        }
        if {![llength $spans]} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr kept
            continue
        }
        incr removed
        set free_start $x
        foreach span [concat $spans [list [list $right $right]]] {
            lassign $span span_start span_end
            set free_end [expr {min($span_start, $right)}]
            while {$free_start < $free_end} {
                foreach choice $fill_masters {
                    lassign $choice fill_master width
                    if {$free_start + $width <= $free_end} {
                        break
                    }
                }
                set inst [odb::dbInst_create $block $fill_master ECO_FILL_[incr serial]]
                $inst setOrient $orient
                $inst setLocation $free_start $y
                $inst setPlacementStatus $status
                set free_start [expr {$free_start + $width}]
                incr added
            }
            set free_start [expr {max($free_start, $span_end)}]
        }
    }
    return [list $kept $removed $added]
}
