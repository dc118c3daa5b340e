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
# One set of extraction rules, as in the base
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final_slow.spef
file copy -force $eco/6_final_slow.spef $eco/6_final_fast.spef
