# Pins by edge

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set geometry [lane_geometry $block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::pin_edges [dict create south [um [$die yMin]] west [um [$die xMin]] east [um [$die xMax]]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_height [expr {[um [$core yMax]] - $core_ly}]

proc put_pins {names layer edge positions} {
  foreach name $names position $positions {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "no port $name" }
    set edge_at [dict get $::pin_edges $edge]
    set location [expr {$edge eq "south" ? [list $position $edge_at] : [list $edge_at $position]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc spread {from to count} {
  set step [expr {($to - $from) / $count}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} { lappend positions [expr {$from + ($i + 0.5) * $step}] }
  return $positions
}

# South: clock and reset at the west corner, then adc_valid
put_pins {core_clk core_rst_n adc_valid} Metal2 south [list [expr {$core_lx + 4}] [expr {$core_lx + 8}] [expr {$core_lx + 12}]]

# South: each lane's ADC bits under its own slice, channel 0 at the west
set lane_count [expr {int([dict get $geometry lane_count])}]
set adc_bits [llength [get_ports adc_data*]]
set lane_bits [expr {$adc_bits / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set from [expr {[dict get $geometry slice_x0] + $lane * [dict get $geometry slice_pitch]}]
  set to [expr {$from + [dict get $geometry slice_pitch]}]
  set names [lrange [bus adc_data $adc_bits] [expr {$lane * $lane_bits}] [expr {($lane + 1) * $lane_bits - 1}]]
  put_pins $names Metal2 south [spread [expr {$from + 20}] [expr {$to - 20}] $lane_bits]
}

# West: one pair per core scan chain, spread over the height like the chains' bands
set band [expr {$core_height / 9.0}]
put_pins {scan_en scan_mode} Metal3 west [list [expr {$core_ly + 4}] [expr {$core_ly + 8}]]
for {set chain 0} {$chain < 9} {incr chain} {
  set y [expr {$core_ly + ($chain + 0.5) * $band}]
  put_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] Metal3 west [list $y [expr {$y + 4}]]
}

# West: heartbeat and register port between the pins of chains 3 and 4
set names [concat hb_strobe reg_clk reg_rst_n reg_req reg_we [bus reg_addr 8] [bus reg_wdata 16] reg_ack [bus reg_rdata 16]]
set from [expr {$core_ly + 3.5 * $band + 10}]
put_pins $names Metal3 west [spread $from [expr {$from + $band - 20}] [llength $names]]

# East: link at mid-height
set names [concat link_ready link_valid link_last [bus link_data 16]]
set middle [expr {$core_ly + $core_height / 2}]
put_pins $names Metal3 east [spread [expr {$middle - 40}] [expr {$middle + 40}] [llength $names]]

# Stop here if a port was left without a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
