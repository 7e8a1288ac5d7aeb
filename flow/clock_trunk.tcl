# Core clock trunk

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Find the taps: every core_clk load must be one of the clock gates
set clock_net [$block findNet core_clk]
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $::clock_gates} {
    error "core_clk drives [$inst getName], which is no clock gate"
  }
  lappend gates $inst
}
if {[llength $gates] < 2} { error "core_clk drives [llength $gates] clock gates" }
set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]

proc add_buffer {name master net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net_out [odb::dbNet_create $block ${name}_out]
  $net_out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  return $inst
}

# Route the trunk nets with double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Place the root buffer at the southwest corner, next to the clock pin
set trunk_y [expr {[$core yMin] + [dbu 10.0]}]
set root_x [expr {[$core xMin] + [dbu 5.0]}]
set root [add_buffer clock_root sg13g2_buf_8 $clock_net $root_x $trunk_y]
set trunk_cells [list $root]

# Buffer the trunk east about every 500 um, as far as the easternmost gate
set trunk_pitch [dbu 500.0]
set east_x [lindex [[lindex $gates end] getLocation] 0]
set segments [list [list $root_x [[$root findITerm X] getNet]]]
for {set x [expr {$root_x + $trunk_pitch}]} {$x < $east_x} {incr x $trunk_pitch} {
  set index [llength $segments]
  set buffer [add_buffer clock_trunk_$index sg13g2_buf_8 [lindex $segments end 1] $x $trunk_y]
  lappend trunk_cells $buffer
  lappend segments [list $x [[$buffer findITerm X] getNet]]
}

# Tap each gate from the trunk segment below it
set taps {}
foreach gate $gates {
  lassign [$gate getLocation] gate_x gate_y
  set segment_net [lindex $segments 0 1]
  foreach segment $segments {
    if {[lindex $segment 0] <= $gate_x} { set segment_net [lindex $segment 1] }
  }
  set label [regsub -all {[^A-Za-z0-9]+} [string map {\\ {} .u_cell {}} [$gate getName]] _]
  set tap [add_buffer clock_tap_$label sg13g2_buf_8 $segment_net $gate_x $trunk_y]
  # Synthesis marked the gates dont_touch; lift it only to move the clock pin
  set gate_clock [$gate findITerm CLK]
  $gate setDoNotTouch 0
  $gate_clock disconnect
  $gate_clock connect [[$tap findITerm X] getNet]
  $gate setDoNotTouch 1
  lappend trunk_cells $tap
  lappend taps $gate $tap
}

# Check fanout: Liberty allows eight loads on every net, clocks too
foreach cell $trunk_cells {
  set loads [llength [[[$cell findITerm A] getNet] getITerms]]
  if {$loads > 9} { error "trunk net [[[$cell findITerm A] getNet] getName] has [expr {$loads - 1}] loads" }
}

# Keep the trunk as built: the tree builder, repair and sizing leave it alone
foreach cell $trunk_cells {
  set net [[$cell findITerm X] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [$cell getName]]
}
set_dont_touch [get_nets core_clk]
assign_ndr -ndr clock_trunk -net core_clk
global_connect

puts [format "clock trunk: root at %.1f um, %d trunk buffers every %.0f um, %d taps" \
  [um $root_x] [expr {[llength $segments] - 1}] [um $trunk_pitch] [expr {[llength $taps] / 2}]]

# Leaf trees below every gate, and the register port's own tree
set leaf_nets [lmap {gate tap} $taps { [[$gate findITerm GCLK] getNet] getName }]
lappend leaf_nets reg_clk
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets]
puts "clock trunk: tree builder on [llength $leaf_nets] nets"
