# Clock-gating setup slack of every gate

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(GATING_DB)
read_spef $::env(GATING_SPEF)
set ::clock_tree_built 1
set constraints constraints/func.sdc
if {[info exists ::env(GATING_SDC)]} { set constraints $::env(GATING_SDC) }
read_sdc $constraints
set_propagated_clock [all_clocks]

# Collect the worst setup slack at the enable of every gate that has a timed one
set slacks {}
foreach inst [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set paths [find_timing_paths -to [get_pins [get_full_name $inst]/GATE] -path_delay max]
  if {[llength $paths]} { lappend slacks [list [get_property [lindex $paths 0] slack] [get_full_name $inst]] }
}
if {![llength $slacks]} { error "gating: no gate has a timed enable" }
set slacks [lsort -real -index 0 $slacks]
puts [format "gating: %d gates with a timed enable at the slow corner, worst %.3f ns at %s" \
  [llength $slacks] {*}[lindex $slacks 0]]
foreach entry [lrange $slacks 0 4] { puts [format "gating:   %.3f ns  %s" {*}$entry] }

# Report the gates that adc_valid enables, the capture banks
set capture {}
foreach cell [get_fanout -from [get_ports adc_valid] -flat -only_cells] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend capture $cell }
}
if {![llength $capture]} { error "gating: adc_valid enables no gate" }
set path [lindex [find_timing_paths -from [get_ports adc_valid] -to [get_pins -of_objects $capture -filter "lib_pin_name == GATE"] -path_delay max] 0]
puts [format "gating: adc_valid enables %d gates, worst %.3f ns at %s" [llength $capture] \
  [get_property $path slack] [get_full_name [get_property [get_property $path endpoint] instance]]]
if {[lindex $slacks 0 0] < 0} { error "gating: negative slack" }
