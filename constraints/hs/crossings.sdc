# Clock-domain crossings

# Only the register port joins the two clocks: the request, the acknowledge
# with its read data, and the held address and data. Each is sampled by a
# two-flop synchronizer or held stable until its synchronized qualifier
# arrives, so bound the data path to one core period and drop the hold check.
# The fourth crossing, the core reset into reg_clk, starts at the core_rst_n
# port and is bounded with the resets.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
