# Layout constraints of the 150 MHz speed grade

# Time the functional mode with scan_en and the scan inputs free, so that the
# scan_en tree is built and the shift paths get hold repair at the core clock
# as well. The reset bypass drives the same reset nets as in functional mode,
# so scan_mode stays at 0.
source constraints/hs/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# With scan_en free the chain outputs switch, so give them the shift budget's share
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 1.67 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$reg_outside -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]

# scan_en reaches scan_out[8] through the output gate of chain 8. Its input
# delay is on core_clk and the output's on reg_clk, so the path falls under
# the register port's crossing bound of one core period, less the 12.5 ns
# output budget: a requirement of about -5.8 ns that no circuit meets, and
# that repair answered with inverters. The tester strobes scan_out[8] only in
# shift, where scan_en stays at 1, so no edge of scan_en is sampled there in
# one period, and the shift mode has no such path. Drop its setup check here.
set_false_path -setup -from [get_ports scan_en] -to [get_ports {scan_out[8]}]
