# ----------------------------------------------------------------------------
# rdo_periphery.sby  Top-level wiring with CONTROL at 0 matches the base
# ----------------------------------------------------------------------------

[tasks]
bmc
prove

[options]
# A step is half a cycle of either clock. After both resets, a register
# write needs about 11 edges in turn: the reset and core-ready synchronizers
# (2), the start (1), the request synchronizer on clk (2), the access (1),
# the acknowledge back through reg_clk (2 + 1) and reg_ack (1), and a
# read-back as many again. 40 steps hold 20 edges of each clock.
bmc: mode bmc
bmc: depth 40
prove: mode prove
prove: depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal sg13g2_slgcp_1.v equiv_free_value.v
read_slang rdo_config_pkg.sv base_sync_2ff.sv base_reset_sync.sv base_clock_gate.sv base_reg_port.sv base_reg_file.sv base_rdo_periphery.sv sync_2ff.sv reset_sync.sv clock_gate.sv reg_port.sv reg_file.sv rdo_periphery.sv equiv_cut_units.sv equiv_rdo_periphery.sv --top equiv_rdo_periphery
chformal -remove -assert equiv_rdo_periphery/u_eco.* equiv_rdo_periphery/u_base.*
prep -top equiv_rdo_periphery
# The gates stay latches and ANDs. The default clk2fflogic would first turn
# each latch into a flop.
clk2fflogic -nopeepopt

[files]
rdo_config_pkg.sv
sg13g2_slgcp_1.v
equiv_free_value.v
base_sync_2ff.sv
base_reset_sync.sv
base_clock_gate.sv
base_reg_port.sv
base_reg_file.sv
base_rdo_periphery.sv
sync_2ff.sv
reset_sync.sv
clock_gate.sv
reg_port.sv
reg_file.sv
rdo_periphery.sv
equiv_cut_units.sv
equiv_rdo_periphery.sv
