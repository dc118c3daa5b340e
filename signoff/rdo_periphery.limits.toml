# Column-drain readout periphery: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                     # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer        = "Metal5"       # Metal1 to Metal5 carry signals
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.518              # crossings and asynchronous inputs: one core period

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.518            # 133 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 50.0             # register port, 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0             # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.225]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name     = ["mtx_valid*", "mtx_addr*"]
modes    = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name      = ["mtx_read*"]
modes     = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["ser_*"]
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["strobe", "busy"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------- drive and load, every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 10.0

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_output_words_per_cycle"
min    = 0.99

# ---------------------------------------------------------------- outline, from RTL freeze
# 4608 um (the matrix width) by 604.80 um (160 rows): the height at which the
# frozen design's cells and SRAMs fill 52% of the core outside the notch.
[[goal]]
figure = "die_area_um2"
max    = 2786919.0
