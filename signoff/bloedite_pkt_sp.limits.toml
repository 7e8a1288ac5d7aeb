# Bloedite-PKT single-port derivative, the specification's limits: those
# of the low-power derivative, with one single-port macro per lane

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, every clock port at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Functional port budgets
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "hb_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "link_ready"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan shift port budgets, a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["core_clk", "reg_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput from the testbench
[[goal]]
figure = "bench_samples_msps"
min = 320

[[goal]]
figure = "bench_link_mbps"
min = 1900

# Outline, fixed at the block's RTL freeze by the rule (46% starting
# utilization at 2.5:1 on its own cell area): 2815.52 x 1127.54 um
[[goal]]
figure = "die_area_um2"
max = 3175000

# Power on the bench's sustained workload run, at the typical corner
[[goal]]
figure = "power_mw"
max = 60
