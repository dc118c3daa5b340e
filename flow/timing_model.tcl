# ----------------------------------------------------------------------------
# timing_model.tcl  Liberty model of the block at one corner
# ----------------------------------------------------------------------------
set corner     $::env(VIEW_CORNER)
set db_dir     $::env(VIEWS_DB_DIR)
set views      $::env(VIEWS_DIR)
set platform   $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram       RM_IHPSG13_2P_256x16_c2_bm_bist

# Only this corner is loaded, because with several corners loaded the fast
# model takes the slow clock-to-output.
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $db_dir/6_final.odb
read_spef $db_dir/6_final_$corner.spef

# ---------------------------------------------------------------- constraints
# The hand-off SDC of this corner is read without its set_driving_cell lines,
# because write_timing_model adds the clock port's driver into every arc.
set handoff [open $views/rdo_periphery_func_$corner.sdc]
set model_sdc $db_dir/views_work/model_func_$corner.sdc
file mkdir [file dirname $model_sdc]
set out [open $model_sdc w]
foreach line [split [read $handoff] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $out $line
    }
}
close $handoff
close $out
read_sdc $model_sdc

# ---------------------------------------------------------------- model
write_timing_model -library_name rdo_periphery_$corner -cell_name rdo_periphery $views/rdo_periphery_$corner.lib
