# ----------------------------------------------------------------------------
# final_image.tcl  Picture of the routed block
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/6_final.odb

set reports build/rdo_periphery/reports
save_image -resolution 4 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $reports/final.png
