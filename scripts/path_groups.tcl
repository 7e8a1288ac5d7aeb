# Failing setup paths by unit

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(STAGE_DB)

set ::clock_tree_built [expr {[[ord::get_db_block] findInst clock_root] ne "NULL"}]
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Name the unit of a pin: lane units without their lane number, others by
# their top instance, ports as such
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return "lane.$unit"
  }
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
    return "lane"
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return "port"
  }
  return "top"
}

# Name the register or port of a pin, without its bit and cell suffix
proc register_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  regsub {^g_lane\[\d+\]} $name {g_lane[*]} name
  regsub {(\[\d+\])?(\$_[A-Za-z0-9_]+)?(/[A-Za-z_0-9\[\]]+)?$} $name {} name
  return $name
}

# Collect the worst path to every endpoint below the bound, 0 ns unless PATH_SLACK_MAX gives another
set slack_max 0.0
if {[info exists ::env(PATH_SLACK_MAX)]} { set slack_max $::env(PATH_SLACK_MAX) }
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
array set count {}
array set worst {}
array set total {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [unit_of [get_property $path_end startpoint]]
  set end [unit_of [get_property $path_end endpoint]]
  set registers "[register_of [get_property $path_end startpoint]] -> [register_of [get_property $path_end endpoint]]"
  foreach key [list "end $end" "start $start" "pair $start -> $end" "register $registers"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set worst($key) $slack
      set total($key) 0.0
    }
    incr count($key)
    set total($key) [expr {$total($key) + $slack}]
    if {$slack < $worst($key)} { set worst($key) $slack }
  }
}

# Write one table for each grouping, worst first
set report [open $::env(PATH_REPORT) w]
puts $report "setup endpoints below $slack_max ns: [llength $path_ends]"
foreach kind {end start pair register} title {"By end unit" "By start unit" "By start and end unit" "By start and end register"} {
  puts $report "\n$title"
  puts $report [format "%-60s %9s %9s %10s" from_to endpoints worst_ns total_ns]
  set rows {}
  foreach key [array names count "$kind *"] {
    lappend rows [list [string range $key [expr {[string length $kind] + 1}] end] $count($key) $worst($key) $total($key)]
  }
  foreach row [lsort -real -index 2 $rows] {
    puts $report [format "%-60s %9d %9.3f %10.3f" {*}$row]
  }
}
close $report
puts "path groups: [llength $path_ends] endpoints below $slack_max ns, wrote $::env(PATH_REPORT)"
