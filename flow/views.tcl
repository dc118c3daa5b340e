# ----------------------------------------------------------------------------
# views.tcl  Hand-off abstract and timing model of one corner
# ----------------------------------------------------------------------------
set corner     $::env(VIEW_CORNER)
set platform   $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram       RM_IHPSG13_2P_256x16_c2_bm_bist
set views      build/rdo_periphery/views
file mkdir $views

# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output.
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db build/rdo_periphery/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef build/rdo_periphery/6_final_$corner.spef

write_timing_model -library_name rdo_periphery_$corner -cell_name rdo_periphery $views/rdo_periphery_$corner.lib
file copy -force build/rdo_periphery/6_final_$corner.spef $views/rdo_periphery_$corner.spef

# ---------------------------------------------------------------- corner-free views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rdo_periphery.lef
    write_verilog $views/rdo_periphery.v
    file copy -force constraints/func.sdc $views/rdo_periphery_func.sdc
    file copy -force constraints/shift.sdc $views/rdo_periphery_shift.sdc
    file copy -force build/rdo_periphery/6_final.gds $views/rdo_periphery.gds
}
