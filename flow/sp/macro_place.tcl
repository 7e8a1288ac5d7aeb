# Buffer SRAMs at the north edge, one per lane slice

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set geometry [lane_geometry $block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::sram_master]
set lane_count [expr {int([dict get $geometry lane_count])}]
set pitch [dict get $geometry slice_pitch]

# Rotated, a macro is as wide as its master is high
set macro_width [um [$master getHeight]]
set macro_height [um [$master getWidth]]
set y [expr {[um [$core yMax]] - $macro_height}]

# Stand each pair back to back on the boundary of its slices, each macro's
# pins facing its own lane's logic
foreach {lane sram} [lane_macros $block] {
  set slice [expr {[dict get $geometry slice_x0] + $lane * $pitch}]
  lassign [macro_side $lane $lane_count] stand face
  if {$stand eq "east"} {
    set x [expr {$slice + $pitch - $::pair_gap / 2.0 - $macro_width}]
  } else {
    set x [expr {$slice + $::pair_gap / 2.0}]
  }
  place_sram $sram $x $y $face
  puts [format "macros: lane %d at x %.2f, y %.2f, pins facing %s" $lane $x $y $face]
}
