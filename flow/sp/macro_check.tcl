# Macro legality

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set geometry [lane_geometry $block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set lane_count [expr {int([dict get $geometry lane_count])}]
set faults {}

# Check each macro: fixed, inside its slice, on the grid, at the north edge, pins toward its lane
set boxes {}
foreach {lane inst} [lane_macros $block] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend faults "$name is not fixed" }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  set face [lindex [macro_side $lane $lane_count] 1]
  if {[pin_side $inst] ne $face} { lappend faults "$name has its pins on the [pin_side $inst] side, not $face" }
  if {[$box yMax] != [$core yMax]} { lappend faults "$name is not at the north edge" }
  set slice [dbu [expr {[dict get $geometry slice_x0] + $lane * [dict get $geometry slice_pitch]}]]
  set next [expr {$slice + [dbu [dict get $geometry slice_pitch]]}]
  if {[$box xMin] < $slice || [$box xMax] > $next} { lappend faults "$name lies outside slice $lane" }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that no two macros overlap
foreach {name box} $boxes {
  foreach {other other_box} $boxes {
    if {$name >= $other} continue
    lassign $box ax0 ay0 ax1 ay1
    lassign $other_box bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { lappend faults "$name overlaps $other" }
  }
}

# Check that no other block is present
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $boxes [$inst getName]] < 0} { lappend faults "unexpected macro [$inst getName]" }
}

foreach fault $faults { puts "macros: $fault" }
if {[llength $faults]} { error "[llength $faults] macro faults" }
puts "macros: [expr {[llength $boxes] / 2}] SRAMs legal"
