# Scan shift mode of the 150 MHz speed grade

# Clocks, both ports at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc

# Give every port a quarter of the shift period against the mean arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Core clock ports: ADC, heartbeat, link, core reset, scan chains 0 to 7
set core_inputs [get_ports {adc_data[*] adc_valid hb_strobe link_ready core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {link_data[*] link_valid link_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register clock ports: register port and scan chain 8
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$reg_outside -max 10.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 10.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

source constraints/hs/crossings.sdc

# Both resets assert asynchronously; in shift they reach every flip-flop
# through the synchronizer bypass. Bound the assertion to one shift period,
# counted from the port delay, and drop the removal check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
