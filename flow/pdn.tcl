# ----------------------------------------------------------------------------
# pdn.tcl  Supply rails, TopMetal1 straps and SRAM straps
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/2_3_pins.odb
source flow/kit.tcl

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ---------------------------------------------------------------- standard cells
# TopMetal1 straps are the block's supply pins. The notch has no rows, so
# its Metal1 rails are absent and only TopMetal1 crosses it.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- SRAMs
# Metal5 straps cross the macro's Metal4 VDD!, VDDARRAY! and VSS! pins. They
# stay 10 um apart so that signals keep most of Metal5 over the SRAM.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains Core
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The rows run to the die edge, where pdngen also makes the Metal1 rails into
# pins. They are removed, so the TopMetal1 straps are the only supply pins.
foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

write_db build/rdo_periphery/2_floorplan.odb
