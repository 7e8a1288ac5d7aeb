# Buffer trees below the core clock gates

# Split placed pins into groups of at most a given size and span, halving the
# longer side at the median each time, so that every group stays compact.
# Arguments: list of {iterm x y}, largest group, largest span in um.
proc split_pins {pins size {span 100000.0}} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && max($width, $height) <= [dbu $span]} { return [list $pins] }
  if {[llength $pins] < 2} { return [list $pins] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_pins [lrange $sorted $half end] $size $span]
}

# Move a pin to another net, also on a dont_touch instance such as a gate
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# The place of an instance pin, as the middle of its instance
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The half-perimeter of the box around a net's pins, driver included
proc reach {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_place $iterm] pin x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Build a tree of buffers between a driver's net and its loads, fanout at
# most the given size at every level, each buffer at the middle of what it
# drives. The driver keeps one load: a buffer beside it, which takes the long
# wires off the gate. Returns the buffers added.
# Arguments: net, name for new cells, largest fanout, buffer cell, driver's
# buffer cell, whether the driver stands even where a few close loads need
# no tree.
proc build_tree {net label size cell driver_cell {always 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_place $iterm] }
  }
  if {[llength $loads] <= $size && !$always && [reach $net] <= [dbu $::bank_reach]} { return {} }

  set added {}
  set level 0
  while {[llength $loads] > $size} {
    set next {}
    set index 0
    foreach group [split_pins $loads $size] {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        incr sum_x [lindex $pin 1]
        incr sum_y [lindex $pin 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # Stand beside the nearest load where the middle lies far from every
      # load, since it can then fall in a keep-out, beyond the reach of
      # every spare group
      set nearest inf
      foreach pin $group {
        set distance [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}]
        if {$distance < $nearest} { set nearest $distance; set place [lrange $pin 1 2] }
      }
      if {$nearest > [dbu $::buffer_stray]} { lassign $place x y }
      set name ${label}_l${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_clk]
      $out setSigType CLOCK
      [$buffer findITerm X] connect $out
      foreach pin $group { move_pin [lindex $pin 0] $out }
      [$buffer findITerm A] connect $net
      lappend added $buffer
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $next
    incr level
  }

  # Drive the top level from a buffer beside the gate, since the gate itself
  # drives only a few femtofarads at a sharp edge
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  set name ${label}_drive
  set buffer [odb::dbInst_create $block [$db findMaster $driver_cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  foreach pin $loads { move_pin [lindex $pin 0] $out }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lappend added $buffer
  return $added
}

# Copy a gate for each patch of its loads, so that every copy stands among
# the loads that it drives. Returns the gates, the first one the original.
# Arguments: gate, largest patch, largest span of a patch in um.
proc clone_gate {source size {span 100000.0}} {
  set block [ord::get_db_block]
  set net [[$source findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_place $iterm] }
  }
  if {![llength $loads]} { return [list $source] }
  set gates {}
  set index 0
  foreach group [split_pins $loads $size $span] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      incr sum_x [lindex $pin 1]
      incr sum_y [lindex $pin 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set gate $source
    } else {
      set gate [odb::dbInst_create $block [$source getMaster] "[$source getName]_copy$index"]
      set out [odb::dbNet_create $block "[$source getName]_copy${index}_clk"]
      $out setSigType CLOCK
      # An always enabled gate's copy gets a tie cell of its own
      set enable [[$source findITerm GATE] getNet]
      set tie ""
      foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { set tie [$iterm getInst] }
      }
      set pins {CLK GATE SCE}
      if {$tie ne ""} {
        set copy_tie [odb::dbInst_create $block [$tie getMaster] "[$gate getName]_tie"]
        set high [odb::dbNet_create $block "[$gate getName]_on"]
        [$copy_tie findITerm L_HI] connect $high
        [$gate findITerm GATE] connect $high
        $copy_tie setLocation $x $y
        $copy_tie setPlacementStatus PLACED
        set pins {CLK SCE}
      }
      foreach pin $pins {
        set shared [[$source findITerm $pin] getNet]
        set kept [$shared isDoNotTouch]
        $shared setDoNotTouch 0
        [$gate findITerm $pin] connect $shared
        $shared setDoNotTouch $kept
      }
      [$gate findITerm GCLK] connect $out
      foreach pin $group { move_pin [lindex $pin 0] $out }
    }
    $gate setDoNotTouch 0
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    lappend gates $gate
    incr index
  }
  return $gates
}
