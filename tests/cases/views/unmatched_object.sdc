# ----------------------------------------------------------------------------
# unmatched_object.sdc  Hand-off constraints naming absent objects
# ----------------------------------------------------------------------------
create_clock -name clk -period 7.518 [get_ports clk]
set_input_delay 6.6 -clock [get_clocks {clk}] -max [get_ports {mtx_valid[128]}]
set_false_path -hold -through [get_pins {u_no_such_instance/Q}]
