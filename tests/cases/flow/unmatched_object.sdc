# ----------------------------------------------------------------------------
# unmatched_object.sdc  Functional constraints plus an exception on nothing
# ----------------------------------------------------------------------------
source constraints/func.sdc

# Names a port that the block does not have, so the gate must fail
set_false_path -from [get_ports strobe_in]
