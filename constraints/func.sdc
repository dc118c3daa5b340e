# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
set core_period     7.518
set register_period 50.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode
# Functional operation holds the test bypass low
set_case_analysis 0 [get_ports test_mode]
# Functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- clk ports
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set matrix_inputs [get_ports {mtx_valid[*] mtx_addr[*]}]
set_input_delay  {*}$core_arrival -max 4.1 $matrix_inputs
set_input_delay  {*}$core_arrival -min 0.0 $matrix_inputs
set_output_delay {*}$core_arrival -max 3.8 [get_ports {mtx_read[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {mtx_read[*]}]

set serializer_outputs [get_ports {ser_data[*] ser_valid}]
set_output_delay {*}$core_arrival -max 3.0 $serializer_outputs
set_output_delay {*}$core_arrival -min 0.0 $serializer_outputs

set_input_delay  {*}$core_arrival -max 3.4 [get_ports strobe]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports strobe]
set_output_delay {*}$core_arrival -max 3.4 [get_ports busy]
set_output_delay {*}$core_arrival -min 0.0 [get_ports busy]

set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                          scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0.0                         $core_scan_inputs
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0                         $core_scan_outputs

# ---------------------------------------------------------------- reg_clk ports
set register_arrival [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$register_arrival -max 22.0 $register_inputs
set_input_delay  {*}$register_arrival -min 0.0  $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_arrival -max 22.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0  $register_outputs

set_input_delay  {*}$register_arrival -max [expr {0.5 * $register_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$register_arrival -min 0.0                             [get_ports {scan_in[8]}]
set_output_delay {*}$register_arrival -max [expr {0.5 * $register_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$register_arrival -min 0.0                             [get_ports {scan_out[8]}]

# ---------------------------------------------------------------- asynchronous resets
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_arrival     0.0 [get_ports rst_n]
set_input_delay {*}$register_arrival 0.0 [get_ports reg_rst_n]
# The resets are asserted asynchronously and released through synchronizers, so one core period bounds their wires
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Reset assertion is asynchronous and its release is synchronized, so the reset inputs have no hold check
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------- clk and reg_clk crossings
# The register port's request and acknowledge pass through synchronizers and its data is held while read, so one core period bounds each wire
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same handshake bounds the wires from reg_clk to clk by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous and the held data is stable while it is read, so these crossings have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so the crossings from reg_clk have no hold check either
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
