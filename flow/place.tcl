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

# The global placer counts every placement blockage against the central
# fence's free area (GPL-0302, then divergence in GPL-0305), so the blockages
# step aside while it runs. The rows under them are already cut.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -density 0.62
foreach box $blockages {
    odb::dbBlockage_create $block {*}$box
}
estimate_parasitics -placement

# ---------------------------------------------------------------- electrical repair
repair_design
report_design_area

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
# The global placer leaves a few cells in the notch, whose nearest free rows
# lie beyond the legalizer's default reach, so cells may move up to 1000 um
# across and 200 um up.
detailed_placement -max_displacement {1000 200}

# ---------------------------------------------------------------- setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db build/rdo_periphery/3_place.odb
