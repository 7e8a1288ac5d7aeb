# Synthesis of one module for its equivalence proof

set out [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
puts "eq_module_synth: $top from [llength $sources] files into $out"

# Read the slow corner cells
read_liberty $::env(STDCELL_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# Keep every register in its own polarity, so that the checker pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $sources

# Keep the instantiated clock gates and infer none
set_clock_gating -off
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "eq_module_synth: [llength $gates] clock gates kept"
set_dont_touch $gates

synthesize -stages $out/stages
write_netlist -flat $out/netlist.v
puts "eq_module_synth: wrote $out/netlist.v"
