# ----------------------------------------------------------------------------
# reg_file.sby  Register file with CONTROL at 0 matches the base
# ----------------------------------------------------------------------------

[tasks]
bmc
prove

[options]
# A step is half a clk cycle. After the reset step and config_release, a
# write crosses the two-stage request synchronizer and lands at the third
# edge, and a read of the same register needs the request to fall and rise
# through the synchronizer again, nine edges in all. 40 steps hold 20 clk
# cycles, two such pairs of transfers.
bmc: mode bmc
bmc: depth 40
prove: mode prove
prove: depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal sg13g2_slgcp_1.v
read_slang rdo_config_pkg.sv base_sync_2ff.sv base_clock_gate.sv base_reg_file.sv sync_2ff.sv clock_gate.sv reg_file.sv equiv_reg_file.sv --top equiv_reg_file
chformal -remove -assert equiv_reg_file/u_eco.* equiv_reg_file/u_base.*
prep -top equiv_reg_file
# The gates stay latches and ANDs. The default clk2fflogic would first turn
# each latch into a flop.
clk2fflogic -nopeepopt

[files]
rdo_config_pkg.sv
sg13g2_slgcp_1.v
base_sync_2ff.sv
base_clock_gate.sv
base_reg_file.sv
sync_2ff.sv
clock_gate.sv
reg_file.sv
equiv_reg_file.sv
