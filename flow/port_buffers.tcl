# Port buffers

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Put a buffer between every port and the logic that it still meets. The
# flow's port buffering skips ports held by case analysis (scan_mode,
# scan_in), and the chains reach the scan ports only after global placement.
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] in {core_clk reg_clk}} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue

  # Stand just inside the core, level with the pin
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 2.0]), [$core xMax] - [dbu 8.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 2.0]), [$core yMax] - [dbu 8.0])}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list [um $x] [um $y]] \
    -buffer_name port_buffer -net_name port_buffer
  lappend added [$bterm getName]
}
puts "port buffers: [llength $added] added, at [join $added {, }]"
detailed_placement
