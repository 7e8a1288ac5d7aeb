# Hand-off views of the final layout

set views $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design bloedite_pkt
set constraints constraints
if {[info exists ::env(VIEW_SDC_DIR)]} { set constraints $::env(VIEW_SDC_DIR) }

# Load one corner only, so that every view holds that corner's delays alone
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1

# Write a mode's constraints as the timer reads them, with every helper
# resolved against the slow corner's extraction
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $views/${design}_slow.spef
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "views: wrote ${design}_$mode.sdc"
  exit
}
set corner $::env(VIEW_CORNER)

# Extract the routed layout with the kit's only model
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "views: wrote ${design}_$corner.spef"

# Read the functional constraints without their driving cells, which name
# the slow library and would be counted into every arc of the model
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $design.lef"
}
