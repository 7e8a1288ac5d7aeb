# Buffer SRAMs at the north edge, two per lane slice

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set geometry [lane_geometry $block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::sram_master]

# Rotated, an SRAM is as wide as its master is high
set sram_width [um [$master getHeight]]
set sram_height [um [$master getWidth]]
set pair_width [expr {2.0 * $sram_width + [dict get $geometry channel]}]
set y [expr {[um [$core yMax]] - $sram_height}]

# Place each lane's pair with their pin edges facing across the channel
foreach {lane pair} [lane_macros $block] {
  set slice [expr {[dict get $geometry slice_x0] + $lane * [dict get $geometry slice_pitch]}]
  set x_west [expr {$slice + ([dict get $geometry slice_pitch] - $pair_width) / 2.0}]
  set x_east [expr {$x_west + $sram_width + [dict get $geometry channel]}]
  lassign $pair hi lo
  place_sram $hi $x_west $y east
  place_sram $lo $x_east $y west
  puts [format "macros: lane %d at x %.2f and %.2f, y %.2f" $lane $x_west $x_east $y]
}
