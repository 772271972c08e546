# Jimenor-RCE: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 140000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# clocks
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# clock and reset ports
[[timing.port]]
name = "pix_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "pix_rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# hresetn is released synchronously to hclk, as AHB-Lite gives it
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hresetn"
modes = ["shift"]
driver = "sg13g2_buf_4"

# pixel input, from the scaler that abuts the west edge
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 3.2]
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"

# pixel output, to the timing controller across a channel east
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 50

# AHB-Lite and interrupt, from the fabric half a die away
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 30

# throughput of the sustained workload
[[goal]]
figure = "bench_sweep_cycles"
max = 960

# outline at 62% starting utilization, from the synthesis of the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4810000
