# Functional mode of the 150 MHz speed grade

# Clocks
create_clock -name core_clk -period 6.666 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Hold the scan controls at their functional value
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_in at 0, since no flip-flop reads it while scan_en is 0
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/environment.sdc

# Take port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# ADC, on core_clk
set_input_delay {*}$core_outside -max 3.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_data[*] adc_valid}]

# Heartbeat, on core_clk
set_input_delay {*}$core_outside -max 4.5 [get_ports hb_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports hb_strobe]

# Link, on core_clk
set_input_delay {*}$core_outside -max 3.7 [get_ports link_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports link_ready]
set_output_delay {*}$core_outside -max 3.7 [get_ports {link_data[*] link_valid link_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {link_data[*] link_valid link_last}]

# Register port, on reg_clk
set_input_delay {*}$reg_outside -max 20.0 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Core reset, on core_clk
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# Scan inputs get the shift budget's share of the period, a quarter. The scan
# outputs are gated by scan_en, so they stay at 0 here.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 1.67 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$reg_outside -max 12.5 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]

source constraints/hs/crossings.sdc

# Both resets assert asynchronously and are released through their own
# synchronizers. Bound the assertion to one period of each reset's clock,
# counted from its port delay, and drop the removal check.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

source constraints/hs/sram_read.sdc
