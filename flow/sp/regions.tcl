# Regions of the ends for global placement

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set geometry [lane_geometry $block]
set core [$block getCoreArea]
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]
set lane_count [expr {int([dict get $geometry lane_count])}]
set pitch [dict get $geometry slice_pitch]
set slice_x0 [dict get $geometry slice_x0]

# Find each part's cells, those that synthesis left unnamed included
set parts [cell_parts $block]

# Make one region of boxes in um for the cells of one part
proc add_region {name part_name boxes} {
  upvar block block parts parts
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  dict for {inst part} $parts {
    if {$part eq $part_name} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "regions: %-14s %5d cells in %s" $name $count [join [lmap box $boxes { format "(%.0f %.0f %.0f %.0f)" {*}$box }] " "]]
}

# Keep the register port, heartbeat and resets at the west end, and the
# framer and link at the east end. Left alone, global placement drew the
# framer to the middle of the core, 1.3 mm from the link pins. The lanes
# have no region: fences round their units kept the buffers of timing-driven
# placement out and left reset paths of up to 60 buffers in series.
add_region west_end west [list [list $cx0 $cy0 $slice_x0 $cy1]]
add_region east_end framer [list [list [expr {$slice_x0 + $lane_count * $pitch}] $cy0 $cx1 $cy1]]
