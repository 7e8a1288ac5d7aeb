# Bloedite-PKT 150 MHz speed grade, the specification's limits: those of
# the low-power derivative at a 6.666 ns core period, with the throughput
# and power goals scaled with the clock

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
period_ns = 6.666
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

# Throughput from the testbench at 6.666 ns: 32 channels at 12.5 MS/s,
# and the link goal times 1.25
[[goal]]
figure = "bench_samples_msps"
min = 400

[[goal]]
figure = "bench_link_mbps"
min = 2375

# Outline, fixed at the grade's RTL freeze by the rule (46% starting
# utilization at 2.5:1 on the grade's own cell area): 3059.36 x 1222.04 um
[[goal]]
figure = "die_area_um2"
max = 3739000

# Power on the bench's sustained workload run, at the typical corner: the
# derivative's energy per sample at 400 MS/s
[[goal]]
figure = "power_mw"
max = 75
