# ----------------------------------------------------------------------------
# strobe_manager.sby  Strobe manager with the mode off matches the base
# ----------------------------------------------------------------------------

[tasks]
bmc
prove
reach

[options]
# clk changes at every step, so a step is half a clk cycle. Reset in the
# first cycle, then ten strobes two edges apart fill the nine entries and
# lose one, and a ready pulse with SETTLE at 2 follows each: 1 + 2 x 10 + 4
# = 25 cycles, 50 steps, in which the released entries and region events
# also wrap the slot indices. Settle counts up to 255 and the 16-bit
# counters are left to the induction. With a strobe in every cycle the
# reach task finds nine strobes filling every entry, the tenth lost and
# entry 0 filled again at step 23, well inside the bound.
bmc: mode bmc
bmc: depth 50
prove: mode prove
prove: depth 4
reach: mode cover
reach: depth 50
multiclock on

# At 50 steps smtbmc with Yices took 50 minutes against about 95 for abc
# bmc3, whose frames grew from 2 to 6 minutes each past step 40.
[engines]
bmc: smtbmc yices
prove: smtbmc yices
reach: smtbmc yices

[script]
read_verilog -formal equiv_clock.v sg13g2_slgcp_1.v
read_slang rdo_config_pkg.sv base_clock_gate.sv base_strobe_manager.sv clock_gate.sv strobe_manager.sv equiv_strobe_manager.sv --top equiv_strobe_manager
chformal -remove -assert equiv_strobe_manager/u_eco.* equiv_strobe_manager/u_base.*
prep -flatten -top equiv_strobe_manager
# The gates stay latches and ANDs. The default clk2fflogic would first turn
# each latch into a flop.
clk2fflogic -nopeepopt

[files]
rdo_config_pkg.sv
equiv_clock.v
sg13g2_slgcp_1.v
base_clock_gate.sv
base_strobe_manager.sv
clock_gate.sv
strobe_manager.sv
equiv_strobe_manager.sv
