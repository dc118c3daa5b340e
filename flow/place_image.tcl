# ----------------------------------------------------------------------------
# place_image.tcl  Pictures of the placed block
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/3_place.odb

set reports build/rdo_periphery/reports
set height  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

save_image -resolution 2 -display_option {Layers/* false} $reports/place.png
save_image -resolution 1 -area [list 0 0 2304 $height] -display_option {Layers/* false} $reports/place_left.png
save_image -resolution 1 -area [list 2304 0 4608 $height] -display_option {Layers/* false} $reports/place_right.png
