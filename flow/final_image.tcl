# ----------------------------------------------------------------------------
# final_image.tcl  Picture of the routed block
# ----------------------------------------------------------------------------
set db_dir build/rdo_periphery
if {[info exists ::env(IMAGE_DB_DIR)]} {
    set db_dir $::env(IMAGE_DB_DIR)
}
read_db $db_dir/6_final.odb

set reports $db_dir/reports
file mkdir $reports
save_image -resolution 4 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $reports/final.png
