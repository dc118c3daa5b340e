# ----------------------------------------------------------------------------
# lost_register_clock.sdc  Functional constraints with reg_clk deleted
# ----------------------------------------------------------------------------
source constraints/func.sdc

# Leaves the register port unclocked, so the gate must fail
delete_clock [get_clocks reg_clk]
