# Layout constraints

# Time the functional mode with scan_en free, so that its tree is built and
# the shift paths get hold repair at the core clock as well. The reset bypass
# drives the same reset nets as in functional mode, so scan_mode stays at 0.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# With scan_en free the chain outputs switch, so give them the shift budget's share
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 2.08 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$reg_outside -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]
