# Stage timing at the slow corner, in one mode

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(STAGE_DB)

# Behind a built tree, propagate the clocks and take port budgets from it
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clock_root] ne "NULL"}]
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Write the figures, then the worst paths of each clock
set report $::env(TIMING_REPORT)
with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
}
set file [open $report w]
puts $file $summary
puts $file $paths
close $file
puts $summary
puts "timing: wrote $report"
