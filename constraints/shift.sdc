# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
# The tester drives one 25 MHz scan clock into both clock ports during shift.
set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Shift holds the test bypass high, so the reset pins act directly
set_case_analysis 1 [get_ports test_mode]
# Shift holds the scan enable high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- ports
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$scan_arrival -max 10.0 $inputs
set_input_delay  {*}$scan_arrival -min 0.0  $inputs
set_output_delay {*}$scan_arrival -max 10.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0  [all_outputs]
