# ----------------------------------------------------------------------------
# netlist.tcl  Hand-off netlist of the routed block
# ----------------------------------------------------------------------------
read_db $::env(VIEWS_DB_DIR)/6_final.odb
write_verilog $::env(VIEWS_DIR)/rdo_periphery.v
