# ----------------------------------------------------------------------------
# eco_final.tcl  Final ECO database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
read_db $eco/eco_4_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ---------------------------------------------------------------- database
global_connect
write_db  $eco/6_final.odb
write_def $eco/6_final.def
write_verilog $eco/6_final.v
write_sdc $eco/6_final.sdc

# ---------------------------------------------------------------- parasitics
source flow/parasitics.tcl
write_corner_spef $eco/6_final
