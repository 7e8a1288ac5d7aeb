# Single-port derivative settings

source [file join [file dirname [info script]] .. lp settings.tcl]

set ::sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Two neighbouring lanes put their macros back to back across one keep-out
set ::pair_gap $::macro_halo

# Buffer SRAMs, as {lane macro} in lane order
proc lane_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_ram\.u_macro$} $name -> lane]} {
      dict set found $lane $inst
    }
  }
  set lanes [lsort -integer [dict keys $found]]
  if {![llength $lanes] || [lindex $lanes end] != [llength $lanes] - 1} {
    error "lane SRAMs not found in lanes 0 to N-1: $lanes"
  }
  set result {}
  foreach lane $lanes { lappend result $lane [dict get $found $lane] }
  return $result
}

# Side of its slice at which a lane's macro stands, and the side its pins face.
# Even lanes put theirs at the east side and odd lanes at the west side, so
# that each pair stands back to back on the boundary between its slices.
proc macro_side {lane lane_count} {
  if {$lane % 2 == 0 && $lane + 1 < $lane_count} { return {east west} }
  if {$lane % 2 == 1} { return {west east} }
  return {east west}
}

# Geometry of the lane slices, kept in the block from the floorplan on under
# the keys that the released pin script reads
proc lane_geometry {block} {
  set keys {lane_count slice_x0 slice_pitch channel strap_pitch strap_offset}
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
  set master [[ord::get_db] findMaster $::sram_master]
  set macro_width [um [$master getHeight]]

  # Give each end the width that its share of the cells needs
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master_of [$inst getMaster]
    if {[$master_of isBlock]} { set sram_area [expr {$sram_area + [um [$master_of getWidth]] * [um [$master_of getHeight]]}] }
  }
  set areas [part_areas [cell_parts $block]]
  set cell_area [tcl::mathop::+ {*}[dict values $areas]]
  set region [expr {$core_width * $core_height - $sram_area}]
  set west_width [expr {max(50.0, [dict get $areas west] / $cell_area * $region / $core_height)}]
  set east_width [expr {max(50.0, [dict get $areas framer] / $cell_area * $region / $core_height)}]
  set slice_pitch [expr {($core_width - $west_width - $east_width) / $lane_count}]

  # Repeat the straps exactly in every pair of slices, at about 72 um
  set straps [expr {round(2.0 * $slice_pitch / 72.0)}]
  set strap_pitch [expr {floor(2.0 * $slice_pitch / $straps * 100.0) / 100.0}]
  set slice_pitch [expr {$straps * $strap_pitch / 2.0}]

  # Put a VDD strap over the short VDD! pins at both pin edges of a pair.
  # The pin edges lie 2 macro widths and a gap apart, so a whole number of
  # strap pitches must span that less twice the strap's depth into the pins.
  set stub [vdd_stub_depth]
  set span [expr {2.0 * $macro_width + $::pair_gap}]
  set pitches [expr {round(($span - $stub) / $strap_pitch)}]
  set depth [expr {($span - $pitches * $strap_pitch) / 2.0}]
  if {$depth < 3.0 || $depth > $stub - 3.0} {
    error [format "a strap pitch of %.2f um puts the VDD strap %.2f um into the %.2f um VDD! pins" $strap_pitch $depth $stub]
  }
  set slice_x0 [expr {$core_lx + $west_width}]
  set first_edge [expr {$slice_x0 + $slice_pitch - $::pair_gap / 2.0 - $macro_width}]
  set strap_offset [expr {fmod($first_edge + $depth - $core_lx, $strap_pitch)}]

  set result [dict create lane_count $lane_count slice_x0 $slice_x0 slice_pitch $slice_pitch channel $::pair_gap \
    strap_pitch $strap_pitch strap_offset $strap_offset]
  foreach key $keys { odb::dbDoubleProperty_create $block $key [dict get $result $key] }
  puts [format "lanes: %d slices of %.1f um from x %.1f, ends %.1f and %.1f um, straps every %.2f um, VDD %.2f um into the pin edges" \
    $lane_count $slice_pitch $slice_x0 $west_width [expr {$core_width - $west_width - $lane_count * $slice_pitch}] $strap_pitch $depth]
  return $result
}

# Part of the block that each cell belongs to, as a dict of instance to
# part: west, "lane N" or framer, from the cell's name. Synthesis leaves
# many cells without a hierarchical name, so each of those joins the part
# of most of the named cells that it shares a net with, in a few passes so
# that chains of such cells join too. Wide nets count only in the last
# pass, for cells such as the gates that reach their flip-flops only
# through a clock net. The core reset synchronizer joins no part, since its
# tree reaches the recovery pins of every lane.
proc cell_parts {block} {
  set parts {}
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
      dict set parts $inst "lane $lane"
    } elseif {[string match u_framer* $name]} {
      dict set parts $inst framer
    } elseif {[regexp {^u_(west|regport|reg_reset)} $name]} {
      dict set parts $inst west
    } elseif {[string match u_core_reset* $name]} {
      continue
    } else {
      lappend unnamed $inst
    }
  }

  for {set pass 0} {$pass < 5 && [llength $unnamed]} {incr pass} {
    set widest [expr {$pass < 4 ? 40 : 1000}]
    set left {}
    foreach inst $unnamed {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $widest} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $parts $neighbour]} { dict incr votes [dict get $parts $neighbour] }
        }
      }
      if {![dict size $votes]} {
        lappend left $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set parts $inst $best
    }
    set unnamed $left
  }
  return $parts
}

# Cell area of each part, as a dict of part to um2
proc part_areas {parts} {
  set areas {}
  dict for {inst key} $parts {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $areas $key]} { set area [expr {$area + [dict get $areas $key]}] }
    dict set areas $key $area
  }
  return $areas
}
