# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed ECO for its repair
# ----------------------------------------------------------------------------
set eco $::env(ECO_DIR)
read_db $eco/eco_3_route.odb
source flow/kit.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in its own session and the repair reads the database unchanged.
source flow/parasitics.tcl
write_corner_spef $eco/eco_3_route
