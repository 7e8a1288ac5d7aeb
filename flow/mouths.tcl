# Partial blockages at the corridor mouths

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Thin the cells beside the outer south corner of each SRAM. Wires between
# the south strip and the logic in the corridor or end column above it turn
# round that corner, since the SRAM bars Metal2 and Metal3, and the cells
# there would take the same vertical tracks.
foreach {lane pair} [lane_macros $block] {
  foreach sram $pair {
    set box [$sram getBBox]
    if {[pin_side $sram] eq "east"} {
      set x0 [expr {max([$core xMin], [$box xMin] - [dbu $::mouth_reach])}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {min([$core xMax], [$box xMax] + [dbu $::mouth_reach])}]
    }
    set y0 [expr {[$box yMin] - [dbu $::mouth_below]}]
    set y1 [expr {[$box yMin] + [dbu $::mouth_above]}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $::mouth_density
    puts [format "mouths: %s, (%.1f %.1f) to (%.1f %.1f) um at %d%%" [string map {\\ {}} [$sram getName]] \
      [um $x0] [um $y0] [um $x1] [um $y1] $::mouth_density]
  }
}
