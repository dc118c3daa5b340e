# ----------------------------------------------------------------------------
# strobe_manager.sby  Strobe manager with the mode off matches frozen
# ----------------------------------------------------------------------------

[tasks]
bmc
prove

[options]
# Reset at step 0, then six strobes two edges apart fill the five slots and
# lose one, and a ready pulse with SETTLE at 2 follows each: 1 + 2 x 6 + 4 = 17,
# rounded up to 20 so that the released slots and region events wrap the
# slot indices too. Settle counts up to 255 and the 16-bit counters are left
# to the induction.
bmc: mode bmc
bmc: depth 20
prove: mode prove
prove: depth 2

[engines]
smtbmc yices

[script]
read_slang base_strobe_manager.sv strobe_manager.sv equiv_strobe_manager.sv --top equiv_strobe_manager
chformal -remove -assert equiv_strobe_manager/u_eco.* equiv_strobe_manager/u_base.*
prep -top equiv_strobe_manager

[files]
base_strobe_manager.sv
strobe_manager.sv
equiv_strobe_manager.sv
