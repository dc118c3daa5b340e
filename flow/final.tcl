# ----------------------------------------------------------------------------
# final.tcl  Final database, DEF, netlist and extracted parasitics
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/5_2_eco.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ---------------------------------------------------------------- database
# The database and DEF are written before extraction, which drops the
# router's patches.
set out build/rdo_periphery
global_connect
write_db  $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

# ---------------------------------------------------------------- parasitics
source flow/parasitics.tcl
write_corner_spef $out/6_final
