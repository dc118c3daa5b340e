# ----------------------------------------------------------------------------
# eco_place.tcl  Legalization and repair of the patch cells
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
read_db $eco/eco_1_patch.odb
source flow/kit.tcl
source flow/fence.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc

# Scan enable stays free for hold repair, as in the base's route stage.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# ---------------------------------------------------------------- fill aside
# The fill is taken out for legalization and put back afterwards, except
# where a new cell now stands, so that only those gaps get new fill.
source flow/eco/eco_fill.tcl
set fill_cells [eco_fill_aside $block]

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
}
set patch_cells {}
foreach name [split [string trim [read [open $eco/eco_cells.txt]]] "\n"] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    lappend patch_cells $inst
    dict unset base_cells [$inst getName]
}

# Patch and repair cells inside the central column join its fence. The
# base's own proc would also take in the fill there.
proc join_patch_fence {block base_cells} {
    set central [$block findGroup central]
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[in_central_fence $central $x $y]} {
            $central addInst $inst
        }
    }
}

# Every cell of the base is locked while the placer runs, so that only
# the patch cells move, and is set back to placed afterwards.
# A base cell that repair resized may need to move, so it stays unlocked.
proc place_patch {block base_cells {resized {}}} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && ![dict exists $resized [$inst getName]] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_patch_fence $block $base_cells
    detailed_placement -max_displacement {300 60}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ---------------------------------------------------------------- placement
place_patch $block $base_cells
estimate_parasitics -placement
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- repair
# Repair may change only the patch cells and the nets whose pins changed.
# Clock nets stay as the tree left them.
set touched [dict create]
foreach name [split [string trim [read [open $eco/eco_nets.txt]]] "\n"] {
    dict set touched [string map {[ \\[ ] \\]} $name] 1
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            $net setDoNotTouch 1
            break
        }
    }
}

# Buffering in front of base loads fails while the base cells are marked
# untouchable (RSZ-3006 on the first such net), which left every fanout and
# slew violation of the patch in place. The base cells are therefore marked
# only after repair_design, and the base cells that it resizes are counted.
set base_masters [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -cap_margin 30 -slew_margin 20
set resized [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        dict set resized $name 1
    }
}
puts "eco: repair_design resized [dict size $resized] base cells"
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The patch maps every gate at drive strength 1, and repair_design buffers
# for fanout with buf_1, so the mode bit reached the regions, up to 2.9 mm
# away, through weak drivers. Setup repair therefore sizes the patch's
# cells to a margin of 0.6 ns. Base endpoints under that margin at this
# estimate (grant loops at 0.47 ns, 0.68 ns at sign-off) may not change,
# and repair_timing reports them as RSZ-0062.
repair_timing -setup -setup_margin 0.6 -repair_tns 100
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ---------------------------------------------------------------- legalize repair cells
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend repair_cells [$inst getName]
    }
}
set base_places [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        dict set base_places [$inst getName] [$inst getLocation]
    }
}
place_patch $block $base_cells $resized
estimate_parasitics -placement
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- fill back
lassign [eco_fill_back $block $fill_cells] fill_kept fill_removed fill_added
global_connect
check_placement -verbose
puts "eco: fill kept $fill_kept, removed $fill_removed, added $fill_added"

set handle [open $eco/eco_cells_placed.txt w]
puts $handle [join $repair_cells "\n"]
close $handle

# The resized base cells may have moved, so their nets are routed again too.
set moved {}
dict for {name location} $base_places {
    set inst [$block findInst $name]
    if {[dict exists $resized $name] || [$inst getLocation] ne $location} {
        lappend moved $name
    }
}
set handle [open $eco/eco_cells_moved.txt w]
puts $handle [join $moved "\n"]
close $handle
puts "eco: [llength $moved] base cells resized or moved"
puts "eco: [llength $repair_cells] cells added after repair"
write_db $eco/eco_2_place.odb
