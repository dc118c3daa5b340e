# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed ECO for its repair
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
read_db $eco/eco_3_route.odb
source flow/kit.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in its own session and the repair reads the database unchanged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/eco_3_route.spef
