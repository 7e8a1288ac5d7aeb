# Synthesis constraints of the 150 MHz speed grade

# Time as the layout constraints do, with scan_en and scan_in free
create_clock -name core_clk -period 6.666 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_mode]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Port budgets, as in functional mode
set_input_delay {*}$core_outside -max 3.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -max 4.5 [get_ports hb_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports hb_strobe]
set_input_delay {*}$core_outside -max 3.7 [get_ports link_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports link_ready]
set_output_delay {*}$core_outside -max 3.7 [get_ports {link_data[*] link_valid link_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {link_data[*] link_valid link_last}]
set_input_delay {*}$reg_outside -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports get a quarter of the period
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 1.67 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$reg_outside -max 12.5 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max 1.67 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$reg_outside -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]

source constraints/hs/crossings.sdc

# Time the reset ports as plain inputs at 0 ns on their own clock, which with
# ideal clocks asks what the layout's one-period bound asks. Synthesis keeps
# the hold multiplexer of every register whose clear lies behind a timing
# exception, so the layout's set_max_delay on the reset ports would leave the
# whole design ungated.
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 0.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -setup -from [get_ports scan_en] -to [get_ports {scan_out[8]}]

source constraints/hs/sram_read.sdc
