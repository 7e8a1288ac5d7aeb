# Synthesis of bloedite_pkt_hs

set out [lindex $argv 0]
set lanes [lindex $argv 1]
set min_bits [lindex $argv 2]
set max_bits [lindex $argv 3]
set constraints [lindex $argv 4]
set sources [lrange $argv 5 end]
file mkdir $out
puts "synth_hs: N_LANES=$lanes, gated banks of $min_bits to $max_bits bits, constraints $constraints, [llength $sources] files, into $out"

# Read the slow corner, cells first since they set the units
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF) $::env(SRAM_LEF)
set_thread_count $::env(SYNTH_THREADS)

# Keep cells out that the flow adds itself or that the block must not hold.
# The gate with a test enable stays free, since the inferred gates use it.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_dfrbp_2
}

# Keep every register of the text, in its own polarity, for the checks that pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top bloedite_pkt -parameter N_LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints $constraints

# Keep the instantiated lane, framer and west-end gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth_hs: [llength $gates] instantiated clock gates kept"
set_dont_touch $gates

# Turn register enables into clock gates behind them
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $min_bits -max_bits $max_bits

synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.txt
report_results -power > $out/power.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat $out/netlist.v
puts "synth_hs: wrote $out/netlist.v"
