# Floorplan, scan and spare settings

set ::target_utilization 0.46
set ::aspect_ratio 2.5
set ::pin_margin 10.0
set ::macro_halo 10.0
set ::sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Corridor mouths: partial blockages beside the outer south corner of each
# SRAM pair, in um from the SRAM's side and south edge, and the density allowed
set ::mouth_reach 60.0
set ::mouth_below 30.0
set ::mouth_above 90.0
set ::mouth_density 30

# Plain flip-flops and their scan twins
set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Clock gates, sequential but never scanned
set ::clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# One spare group: two scan flip-flops, gates for a metal-only change, ties
set ::spare_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
set ::spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_mux2_1}
set ::spare_ties {sg13g2_tielo sg13g2_tiehi}
set ::spare_pitch 100.0
set ::spare_reach 75.0

# Cover to 4 um inside the reach at global placement, since the clock tree
# and the repairs later put cells a little beyond the placed ones. The grid
# itself reaches 70.7 um, so a wider margin adds groups everywhere and lifts
# the starting utilization past its target.
set ::spare_margin 4.0

# Allow for the groups that the coverage round after global placement adds,
# mostly beside the SRAMs' keep-outs where grid points are lost: 38 and 41
# groups on top of 256 in the two layouts before this setting
set ::spare_topup 0.15

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Buffer SRAMs by lane, as {lane {hi lo}} in lane order
proc lane_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_ram_(hi|lo)\.u_macro$} $name -> lane half]} {
      dict set found $lane $half $inst
    }
  }
  set lanes [lsort -integer [dict keys $found]]
  if {![llength $lanes] || [lindex $lanes end] != [llength $lanes] - 1} {
    error "lane SRAMs not found in lanes 0 to N-1: $lanes"
  }
  set result {}
  foreach lane $lanes {
    if {![dict exists $found $lane hi] || ![dict exists $found $lane lo]} {
      error "lane $lane lacks one of its two SRAMs"
    }
    lappend result $lane [list [dict get $found $lane hi] [dict get $found $lane lo]]
  }
  return $result
}

# Share of flip-flop area at the west end, in the lanes and at the east end
proc register_shares {block} {
  set west 0.0
  set east 0.0
  set lanes 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $::clock_gates} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_framer.* $name]} {
      set east [expr {$east + $area}]
    } elseif {[string match g_lane* $name]} {
      set lanes [expr {$lanes + $area}]
    } else {
      set west [expr {$west + $area}]
    }
  }
  set total [expr {$west + $east + $lanes}]
  list [expr {$west / $total}] [expr {$lanes / $total}] [expr {$east / $total}]
}

# Geometry of the lane slices, kept in the block from the floorplan on
proc lane_geometry {block} {
  set keys {lane_count slice_x0 slice_pitch channel strap_pitch}
  if {[odb::dbDoubleProperty_find $block slice_pitch] ne "NULL"} {
    set result {}
    foreach key $keys { dict set result $key [[odb::dbDoubleProperty_find $block $key] getValue] }
    return $result
  }

  set core [$block getCoreArea]
  set core_lx [um [$core xMin]]
  set core_width [expr {[um [$core xMax]] - $core_lx}]
  set core_height [expr {[um [$core yMax]] - [um [$core yMin]]}]
  set lane_count [expr {[llength [lane_macros $block]] / 2}]

  # Give each end the width that its share of the cells needs at the target utilization
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
  }
  lassign [register_shares $block] west_share lane_share east_share
  set region [expr {$core_width * $core_height - $sram_area}]
  set west_width [expr {max(50.0, $west_share * $region / $core_height)}]
  set east_width [expr {max(50.0, $east_share * $region / $core_height)}]
  set slice_pitch [expr {($core_width - $west_width - $east_width) / $lane_count}]

  # Straps repeat exactly in every slice, and the channel puts a VDD strap over
  # the short VDD! pins next to the pin edge of both SRAMs of a slice
  set straps [expr {round($slice_pitch / 75.6)}]
  set strap_pitch [expr {floor($slice_pitch / $straps * 100.0) / 100.0}]
  set slice_pitch [expr {$straps * $strap_pitch}]
  set channel [expr {round((2.0 * $strap_pitch - [vdd_stub_depth]) * 200.0) / 200.0}]

  set result [dict create lane_count $lane_count slice_x0 [expr {$core_lx + $west_width}] \
    slice_pitch $slice_pitch channel $channel strap_pitch $strap_pitch]
  foreach key $keys { odb::dbDoubleProperty_create $block $key [dict get $result $key] }
  puts [format "lanes: %d slices of %.1f um from x %.1f, ends %.1f and %.1f um, channel %.1f um, strap pitch %.2f um" \
    $lane_count $slice_pitch [dict get $result slice_x0] $west_width $east_width $channel $strap_pitch]
  return $result
}

# Depth from the pin edge of the SRAM's short VDD! pins
proc vdd_stub_depth {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set depth 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0 && [$box yMax] < [$master getHeight]} { set depth [expr {max($depth, [$box yMax])}] }
    }
  }
  if {!$depth} { error "no short VDD! pins on $::sram_master" }
  um $depth
}

# Side of an SRAM on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / $count}]
  if {$middle > [$box xMax] - [dbu 1.0]} { return east }
  if {$middle < [$box xMin] + [dbu 1.0]} { return west }
  return other
}

# Place an SRAM rotated, on the manufacturing grid, its pins to one side
proc place_sram {inst x y side} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round([dbu $x] / double($grid)) * $grid}]
  set y [expr {round([dbu $y] / double($grid)) * $grid}]
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[pin_side $inst] eq $side} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no orientation of [$inst getName] puts its pins on the $side side"
}
