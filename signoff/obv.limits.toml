kind = "block"
kit = "ihp-sg13g2"
cells = 210000

# The block's share of the 3% per rail; the chip's grid takes the rest
[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Divided configuration clock
[[timing.clock]]
name = "clk_cfg"
modes = ["func_a"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "clk_cfg"
modes = ["func_b"]
period_ns = 25.640
uncertainty_ns = [0.05, 0.769]

# Configuration clock forwarded to the AXI4-Lite master
[[timing.clock]]
name = "clk_cfg_out"
modes = ["func_a"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "clk_cfg_out"
modes = ["func_b"]
period_ns = 25.640
uncertainty_ns = [0.05, 0.769]

# In scan the forwarded clock follows clk_scan through the cfg test mux
[[timing.clock]]
name = "clk_cfg_out"
modes = ["scan"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Clocks on the mux outputs, where the SDC creates them
[[timing.clock]]
name = "clk_core"
modes = ["func_a"]
optional = true
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["func_b"]
optional = true
period_ns = 12.820
uncertainty_ns = [0.05, 0.385]

[[timing.clock]]
name = "clk_pix"
modes = ["func_a"]
optional = true
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk_pix"
modes = ["func_b"]
optional = true
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "clk_core"
modes = ["scan"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_pix"
modes = ["scan"]
optional = true
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Source clocks from the pads
[[timing.clock]]
name = "clk_core_a"
modes = ["func_a", "func_b", "scan"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_pix_a"
modes = ["func_a", "func_b", "scan"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk_core_b"
modes = ["func_a", "func_b", "scan"]
period_ns = 12.820
uncertainty_ns = [0.05, 0.385]

[[timing.clock]]
name = "clk_pix_b"
modes = ["func_a", "func_b", "scan"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "clk_scan"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# AXI4 read master, west edge
[[timing.port]]
name = "axi_*"
modes = ["func_a", "func_b"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Scanout tap, east edge
[[timing.port]]
name = "tap_*"
modes = ["func_a"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tap_*"
modes = ["func_b"]
input_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 20

# Fault flags and interrupt, east edge
[[timing.port]]
name = "flt_*"
modes = ["func_a"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "flt_*"
modes = ["func_b"]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite slave, south edge, timed from the forwarded clock at its pin
[[timing.port]]
name = "lite_*"
modes = ["func_a", "func_b"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports, north edge
[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The outline fixed at RTL freeze: a 3:2 die at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6988000

[[goal]]
figure = "bench_line_cycles"
max = 1400
