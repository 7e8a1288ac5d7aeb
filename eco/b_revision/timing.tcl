# Slack of the paths that the B revision rewires

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(TIMING_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# Endpoints that exist in both revisions
set endpoints {}
foreach pattern {
  g_lane*.u_lane.u_coder.mean_update$_DFF_PP0_/D
  g_lane*.u_lane.u_capture.empty_push$_DFF_PP0_/D
  g_lane*.u_lane.u_finder.out_in_bunch$_DFF_PP0_/D
  u_framer.u_regs.regreturn_out[15]$_DFF_PP0_/D
  u_framer.u_link.link_data[15]$_DFFE_PP0P_/D
  u_framer.u_link.skid_data[15]$_DFFE_PP0P_/D
  u_framer.crc[*]$_DFFE_PP0P_/D
} {
  lappend endpoints {*}[get_pins $pattern]
}

# Spare flip-flops that the B revision put to use, found by their rewired D
foreach pin [get_pins spare_*_flop*/D] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $driver]} continue
  set source [get_full_name $driver]
  if {([string match spare_* $source] && ![string match *_tie* $source]) || [string match *regbus_out* $source]} {
    lappend endpoints $pin
  }
}
puts "timing: [llength $endpoints] endpoints"

# Worst setup path to each endpoint, then the figures of the whole design
set report [open $::env(TIMING_REPORT) w]
foreach pin $endpoints {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} {
    puts $report [format "%-60s unconstrained" [get_full_name $pin]]
    continue
  }
  puts $report [format "%-60s %8.3f" [get_full_name $pin] [get_property $path slack]]
}
with_output_to_variable worst { report_worst_slack -max -digits 3 }
puts $report $worst
close $report
puts "timing: wrote $::env(TIMING_REPORT)"
