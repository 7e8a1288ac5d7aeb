# Spare groups

# The released revisions keep their own copy of this step unchanged, since
# their stage stamps hash it; this one lays its lane groups by the
# single-port macros

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Collect the rows as boxes, for legal places
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The row piece that holds [x0, x1] at height y, or nothing
proc row_at {rows x0 x1 y} {
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient
    if {$y >= $ry0 && $y < $ry1 && $x0 >= $rx0 && $x1 <= $rx1} { return $row }
  }
  return {}
}

# Widths of a group's two rows: flip-flops below, gates and ties above
set flop_masters [lmap name $::spare_flops { $db findMaster $name }]
set gate_masters [lmap name [concat $::spare_gates $::spare_ties] { $db findMaster $name }]
set flop_width 0
foreach master $flop_masters { incr flop_width [$master getWidth] }
set gate_width 0
foreach master $gate_masters { incr gate_width [$master getWidth] }
set group_width [expr {max($flop_width, $gate_width)}]

# Core clock leaves: the nets behind the clock gates, with their registers' places
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::clock_gates} continue
  set net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} { lappend points [[$iterm getInst] getLocation] }
  }
  lappend leaves $net $points
}

# Find the nearest free place for a group near a point, searching outwards
set taken {}
proc free_place {x y} {
  upvar rows rows site_width site_width row_height row_height group_width group_width taken taken core core
  set step [expr {10 * $site_width}]
  for {set ring 0} {$ring < 60} {incr ring} {
    for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
      for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set px [expr {$x + $dx * $step - $group_width / 2}]
        set py [expr {$y + $dy * $row_height}]
        set row [row_at $rows $px [expr {$px + $group_width}] $py]
        if {![llength $row]} continue
        lassign $row rx0 ry0 rx1 ry1 low_orient
        set px [expr {$rx0 + (($px - $rx0) / $site_width) * $site_width}]
        set upper [row_at $rows $px [expr {$px + $group_width}] [expr {$ry0 + $row_height}]]
        if {![llength $upper]} continue
        set clash 0
        foreach {tx ty} $taken {
          if {abs($tx - $px) < $group_width + 4 * $site_width && abs($ty - $ry0) < 3 * $row_height} { set clash 1; break }
        }
        if {$clash} continue
        lappend taken $px $ry0
        return [list $px $ry0 $low_orient [lindex $upper 4]]
      }
    }
  }
  return {}
}

# Build one group at a place: ties, gates with tied inputs, two scan flip-flops
set scan_enable [[$block findBTerm scan_en] getNet]
set groups 0
set spare_cells {}
proc build_group {px py low_orient high_orient} {
  upvar block block flop_masters flop_masters gate_masters gate_masters groups groups leaves leaves scan_enable scan_enable spare_cells spare_cells row_height row_height
  set index $groups
  incr groups
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]

  set x $px
  set y [expr {$py + $row_height}]
  foreach master $gate_masters {
    set name [string map {sg13g2_ {}} [$master getName]]
    set inst [odb::dbInst_create $block $master spare_${index}_$name]
    $inst setOrient $high_orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "L_LO"} { $iterm connect $low }
      if {$pin eq "L_HI"} { $iterm connect $high }
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    $inst setDoNotTouch 1
    lappend spare_cells $inst
    incr x [$master getWidth]
  }

  # Clock the flip-flops from the leaf with the nearest register
  set best ""
  set best_distance inf
  foreach {net points} $leaves {
    foreach point $points {
      lassign $point lx ly
      set distance [expr {hypot($lx - $px, $ly - $py)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
  }
  set x $px
  set flop 0
  foreach master $flop_masters {
    set inst [odb::dbInst_create $block $master spare_${index}_flop$flop]
    $inst setOrient $low_orient
    $inst setLocation $x $py
    $inst setPlacementStatus FIRM
    set q [odb::dbNet_create $block spare_${index}_q$flop]
    [$inst findITerm D] connect $low
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm CLK] connect $best
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm Q] connect $q
    [$inst findITerm SCD] connect $q
    lappend spare_cells $inst
    incr x [$master getWidth]
    incr flop
  }
}

# Macro outlines with their keep-outs, where no group goes
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [dbu $::macro_halo]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc blocked_at {blocked x y} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Lay groups on a grid of about the spare pitch over the cell regions
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / [dbu $::spare_pitch]))}]
set lines [expr {int(ceil($core_height / [dbu $::spare_pitch]))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $lines} {incr j} {
    set x [expr {[$core xMin] + int(($i + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + int(($j + 0.5) * $core_height / $lines)}]
    if {[blocked_at $blocked $x $y]} continue
    set place [free_place $x $y]
    if {[llength $place]} { build_group {*}$place }
  }
}

# Lay a column of groups along each macro's pin edge, where the read-capture
# flip-flops, the write queue and the tie cells sit, and a row along its foot
foreach {lane sram} [lane_macros $block] {
  set box [$sram getBBox]
  set halo [dbu $::macro_halo]
  set x [expr {[pin_side $sram] eq "east" ? [$box xMax] + $halo + $group_width : [$box xMin] - $halo - $group_width}]
  set bottom [$box yMin]
  set height [expr {[$box yMax] - $bottom}]
  set count [expr {int(ceil($height / [dbu $::spare_pitch]))}]
  for {set j 0} {$j < $count} {incr j} {
    set place [free_place $x [expr {$bottom + int(($j + 0.5) * $height / $count)}]]
    if {[llength $place]} { build_group {*}$place }
  }
  set foot [expr {$bottom - $halo - 2 * $row_height}]
  set count [expr {int(ceil(([$box xMax] - [$box xMin]) / double([dbu $::spare_pitch])))}]
  for {set i 0} {$i < $count} {incr i} {
    set place [free_place [expr {[$box xMin] + int(($i + 0.5) * ([$box xMax] - [$box xMin]) / $count)}] $foot]
    if {[llength $place]} { build_group {*}$place }
  }
}
puts "spares: $groups groups on a $columns x $lines grid, along the pin edges and the macros' feet"

# Add groups where a cell is still beyond reach of every spare
# Cells that global placement left over an SRAM move out at legalization, so
# they are judged in the placed layout instead
proc uncovered {} {
  upvar block block spare_cells spare_cells blocked blocked
  set bin [dbu $::spare_reach]
  set reach [dbu [expr {$::spare_reach - $::spare_margin}]]
  set bins {}
  foreach inst $spare_cells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins [expr {$cx / $bin}],[expr {$cy / $bin}] [list $cx $cy]
  }
  set spare_names [lmap inst $spare_cells { $inst getName }]
  set far {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[blocked_at $blocked $cx $cy]} continue
    set reached 0
    for {set i -1} {$i <= 1 && !$reached} {incr i} {
      for {set j -1} {$j <= 1 && !$reached} {incr j} {
        set key [expr {$cx / $bin + $i}],[expr {$cy / $bin + $j}]
        if {![dict exists $bins $key]} continue
        foreach point [dict get $bins $key] {
          lassign $point sx sy
          if {hypot($sx - $cx, $sy - $cy) <= $reach} { set reached 1; break }
        }
      }
    }
    if {!$reached} { lappend far [list $cx $cy [$inst getName]] }
  }
  return $far
}

for {set round 0} {$round < 5} {incr round} {
  set far [uncovered]
  if {![llength $far]} break
  set added {}
  foreach cell $far {
    lassign $cell cx cy name
    set near 0
    foreach {ax ay} $added {
      if {hypot($ax - $cx, $ay - $cy) < [dbu [expr {0.7 * $::spare_reach}]]} { set near 1; break }
    }
    if {$near} continue
    set place [free_place $cx $cy]
    if {![llength $place]} { error "no room for a spare group near $name" }
    build_group {*}$place
    lappend added $cx $cy
  }
  puts "spares: round [expr {$round + 1}], [llength $far] cells beyond [expr {$::spare_reach - $::spare_margin}] um, [expr {[llength $added] / 2}] groups added"
}
set far [uncovered]
foreach cell [lrange $far 0 9] {
  lassign $cell cx cy name
  puts [format "spares: %s at %.1f %.1f um is beyond reach" $name [um $cx] [um $cy]]
}
if {[llength $far]} { error "[llength $far] cells beyond [expr {$::spare_reach - $::spare_margin}] um of a spare, such as [lindex $far 0 2]" }

# Hold the spares under the area limit
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the cell area, every cell within %.0f um" \
  $groups [llength $spare_cells] $spare_area $share $::spare_reach]
if {$share >= 5.0} { error "spares take $share% of the cell area" }
