# C revision spare rewiring

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc say {text} {
  puts "eco: $text"
  puts $::report $text
}

# Free spares: the gates and flip-flops of the named spare groups
set free {}
set group_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
  if {$kind eq "tielo"} { incr group_count }
  if {![string match tie* $kind]} { lappend free $inst }
}
say "$group_count spare groups, [llength $free] spare gates and flip-flops"

# Take spares within 150 um (Manhattan) of the logic they join, twice the
# distance at which the floorplan places a group beside every cell
set reach [dbu 150.0]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc group_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Nearest free spare of a kind, and its distance
proc nearest {kind point} {
  global free
  set best ""
  set best_distance inf
  foreach inst $free {
    if {![regexp "^spare_\\d+_${kind}\$" [$inst getName]]} continue
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  list $best $best_distance
}

# Take the nearest free spare of a kind, as long as it is within reach
proc take {kind point} {
  global free reach
  lassign [nearest $kind $point] best d
  if {$best eq "" || $d > $reach} {
    lassign $point x y
    error [format "no free spare %s within %.0f um of (%.1f, %.1f)" $kind [um $reach] [um $x] [um $y]]
  }
  set free [lsearch -all -inline -not -exact $free $best]
  return $best
}

# Reconnect one pin and remember both nets for rerouting
set touched {}
proc hook {inst pin net} {
  global touched
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
  $inst setDoNotTouch $kept
}

# Give a spare's output a net of its own
set serial 0
proc output_net {inst} {
  global block serial
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_c_[incr serial]]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
      lappend ::touched $net
    }
    return $net
  }
  error "[$inst getName] has no output"
}

proc tie {inst level} {
  global block
  set net [$block findNet spare_[group_of $inst]_$level]
  if {$net eq "NULL"} { error "no tie net spare_[group_of $inst]_$level" }
  return $net
}

# Low tie net of the spare group nearest to a point
proc nearest_low {point} {
  global block
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_tielo$} [$inst getName]]} continue
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  tie $best low
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the derivative's layout" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected" }
  return $net
}

# The cell library's default_max_fanout
set fanout_limit 8

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Copies of a signal through buffers and inverters, each as {net polarity}
# relative to the given net
proc copies {net} {
  set pol 1
  for {set hops 0} {$hops < 20} {incr hops} {
    if {[catch {driver_of $net} driver]} break
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} break
    set net [[$driver findITerm A] getNet]
    if {$kind eq "inv"} { set pol [expr {!$pol}] }
  }
  set found [list [list $net $pol]]
  set front [list $net $pol]
  while {[llength $front]} {
    set next {}
    foreach {current current_pol} $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
        set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$out eq "NULL"} continue
        set out_pol [expr {$kind eq "inv" ? !$current_pol : $current_pol}]
        lappend found [list $out $out_pol]
        lappend next $out $out_pol
      }
    }
    set front $next
  }
  return $found
}

# The nearest net that carries a signal in the wanted polarity and can take
# one more load, or "" if none does. A signal is {net polarity}, where
# polarity 0 means that the net carries its complement. The released net
# loses one load when the old gate is freed, so it counts one load less.
proc copy_with_room {signal want point {released ""}} {
  global fanout_limit
  lassign $signal net pol
  set best ""
  set best_distance inf
  foreach copy [copies $net] {
    lassign $copy candidate relative
    set candidate_pol [expr {$relative ? $pol : !$pol}]
    if {$candidate_pol != $want} continue
    set loads [fanout $candidate]
    if {$candidate eq $released} { incr loads -1 }
    if {$loads >= $fanout_limit} continue
    if {[catch {driver_of $candidate} driver]} continue
    set d [distance [centre $driver] $point]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Spares used, as {label inst output}
set used {}

# Whether a net's fan-in reaches a flip-flop whose name matches, within a
# number of cell levels
proc reaches_flop {net pattern depth} {
  set front [list $net]
  set seen {}
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach current $front {
      if {[dict exists $seen [$current getId]]} continue
      dict set seen [$current getId] 1
      if {[catch {driver_of $current} inst]} continue
      if {[[$inst getMaster] isSequential]} {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set front $next
  }
  return 0
}

# Tie every input of cells whose outputs nobody reads any more, and then of
# the cells that fed only them. A cell counts as freed when each of its
# output nets has no load left.
set tied {}
proc unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [fanout $net] > 0} { return 0 }
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 0 }
  }
  return 1
}

proc tie_freed {start} {
  global tied
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {$inst in $tied} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [regexp {^spare_} [$inst getName]] || ![unread $inst]} continue
    set low [nearest_low [centre $inst]]
    lappend tied $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq $low} continue
      hook $inst [[$iterm getMTerm] getName] $low
      if {[fanout $net] == 0 && [llength [$net getBTerms]] == 0 && ![catch {driver_of $net} driver]} {
        lappend queue $driver
      }
    }
    # The output net keeps only its driver: take it off, so no wire stays
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend ::removed_nets [$net getName]
        set ::touched [lsearch -all -inline -not -exact $::touched $net]
        odb::dbNet_destroy $net
      }
    }
  }
}
set removed_nets {}

# Nets that carry a clock: clock nets by type and any net on a clock pin
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

# A net's routed wire as a list of opcodes and data
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set items {}
  set count [$wire count]
  for {set i 0} {$i < $count} {incr i} { lappend items [$wire getOpcode $i] [$wire getData $i] }
  return $items
}

proc all_wiring {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set found [$net getName] [wiring $net]
  }
  return $found
}

set clocks [clock_nets]
set before [all_wiring]
say "[dict size $clocks] clock nets and [dict size $before] routed signal and clock nets before the change"

# Open an incremental global route on the layers of the derivative's run
source [file join [file dirname [info script]] .. .. flow route_layers.tcl]
global_route -start_incremental

# Change 1 taken out: mean_update loads proceed again

set rewired {}
for {set lane 0} {$lane < 4} {incr lane} {
  set flop [cell "g_lane\[$lane\].u_lane.u_coder.mean_update\$_DFF_PP0_"]
  set gate [driver_of [pin_net $flop D]]
  set master [[$gate getMaster] getName]

  # The D gate ANDs proceed with count >= 3. Its compare input reaches the
  # bunch_count flip-flops, and its proceed input does not. Each input pin
  # takes its signal true (1) or as the complement (0).
  if {[regexp {^sg13g2_nor2_} $master]} {
    set pins {A 0 B 0}
  } elseif {[regexp {^sg13g2_and2_} $master]} {
    set pins {A 1 B 1}
  } elseif {[regexp {^sg13g2_nor2b_} $master]} {
    set pins {A 0 B_N 1}
  } else {
    error "lane $lane: mean_update D is driven by $master, not a two-input AND"
  }
  set proceed ""
  set compare ""
  foreach {pin pin_pol} $pins {
    set net [pin_net $gate $pin]
    if {[reaches_flop $net "g_lane\\\[$lane\\\].u_lane.u_coder.bunch_count*" 6]} {
      set compare $net
    } else {
      set proceed $net
      set pol $pin_pol
    }
  }
  if {$proceed eq "" || $compare eq ""} {
    error "lane $lane: cannot tell proceed from the compare at [$gate getName]"
  }
  say "lane $lane: mean_update D gate [$gate getName] ($master), proceed on [$proceed getName] ([expr {$pol ? {true} : {complement}}]), compare on [$compare getName]"

  # Take a net that carries proceed itself where synthesis left one with
  # room, or else rebuild it with a spare inverter from the complement
  set point [centre $flop]
  set direct [copy_with_room [list $proceed $pol] 1 $point $proceed]
  if {$direct ne ""} {
    set source $direct
    say "lane $lane: proceed is on [$source getName]"
  } else {
    set complement [copy_with_room [list $proceed $pol] 0 $point $proceed]
    if {$complement eq ""} { error "lane $lane: no copy of proceed's complement can take one more load" }
    set inverter [take inv_1 $point]
    hook $inverter A $complement
    set source [output_net $inverter]
    lappend used [list inv_1 $inverter $source]
    say "lane $lane: proceed rebuilt by [$inverter getName] from [$complement getName]"
  }
  hook $flop D $source
  lappend rewired [list "[$flop getName] D" $source]

  # The D gate and the compare cells that fed only it are freed
  set before_tied [llength $tied]
  tie_freed $gate
  say "lane $lane: [expr {[llength $tied] - $before_tied}] cells freed and tied"
}
set lane_spares [llength $used]

# ID format 3: ID bit 13 reads 1

# The ID register's address decode, by function: the net whose fan-in is
# the bus address alone and which reaches the read-data D inputs of exactly
# the ID's one bits (bits 12, 10 and 5 of 0x1420) within a few levels. Its
# polarity comes from the inversions on its way to bit 12.
proc inverting {master pin} {
  set flip [string match *_N $pin]
  if {[regexp {^sg13g2_(inv|nand|nor|a\d+oi|o\d+ai)} $master]} { return [expr {1 ^ $flip}] }
  if {[regexp {^sg13g2_(buf|and|or|a\d+o|o\d+a)} $master]} { return [expr {0 ^ $flip}] }
  return x
}

proc address_only {net} {
  set front [list $net]
  set seen {}
  set flops {}
  while {[llength $front]} {
    set front [lassign $front current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    if {[dict size $seen] > 60} { return 0 }
    if {[catch {driver_of $current} inst]} { return 0 }
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isSequential]} {
      if {![string match {u_regport.bus_addr*} $name]} { return 0 }
      dict set flops $name 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
  }
  expr {[dict size $flops] == 8}
}

# Nets within four levels before a read-data D input, with the parity of the
# inversions on the way
set cones {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [cell "u_west.regbus_out\[$bit\]\$_DFF_PP0_"]
  set front [list [pin_net $flop D] 0]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach {net parity} $front {
      if {[dict exists $cones $bit [$net getId]]} continue
      dict set cones $bit [$net getId] $parity
      if {[catch {driver_of $net} inst]} continue
      if {[[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set turn [inverting [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        set onward [expr {$turn eq "x" || $parity eq "x" ? "x" : $parity ^ $turn}]
        lappend next [$iterm getNet] $onward
      }
    }
    set front $next
  }
}
set id_ones {5 10 12}
set decode ""
set seen_ids {}
dict for {bit nets} $cones {
  dict for {id parity} $nets { dict set seen_ids $id 1 }
}
foreach id [dict keys $seen_ids] {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    if {[dict exists $cones $bit $id]} { lappend bits $bit }
  }
  if {$bits ne $id_ones} continue
  set net [odb::dbNet_getNet $block $id]
  if {![address_only $net]} continue
  if {$decode ne ""} { error "two nets decode the ID address: [$decode getName] and [$net getName]" }
  set decode $net
}
if {$decode eq ""} { error "no net decodes the ID address" }
set decode_parity [dict get $cones 12 [$decode getId]]
if {$decode_parity eq "x"} { error "cannot tell the polarity of the ID decode [$decode getName]" }
set decode_pol [expr {!$decode_parity}]
say "ID: address decode on [$decode getName] ([expr {$decode_pol ? {true} : {complement}}])"

# Bit 13 is the old D input OR the decode, in one spare mux
set flop [cell {u_west.regbus_out[13]$_DFF_PP0_}]
set point [centre $flop]
set old [pin_net $flop D]
set select [copy_with_room [list $decode $decode_pol] $decode_pol $point]
if {$select eq ""} { error "the ID decode has no copy with room for one more load" }
set mux [take mux2_1 $point]
if {$decode_pol} {
  set inputs [list S $select A0 $old A1 [tie $mux high]]
} else {
  set inputs [list S $select A0 [tie $mux high] A1 $old]
}
foreach {pin net} $inputs { hook $mux $pin $net }
set id_bit [output_net $mux]
hook $flop D $id_bit
lappend used [list mux2_1 $mux $id_bit]
lappend rewired [list "[$flop getName] D" $id_bit]
say "ID: bit 13 D now [$id_bit getName] from [$mux getName]"

# Report the change
say "cells rewired:"
foreach entry $rewired {
  lassign $entry pin net
  say "  $pin -> [$net getName]"
}
say "spares used:"
foreach entry $used {
  lassign $entry label inst net
  lassign [centre $inst] x y
  say [format "  %-16s %-8s group %-4s at (%7.1f, %6.1f) drives %s" [$inst getName] $label [group_of $inst] [um $x] [um $y] [$net getName]]
}
say "[llength $used] spare gates, $lane_spares of them for change 1, and no spare flip-flop"
say "tied and unused:"
foreach inst $tied {
  lassign [centre $inst] x y
  say [format "  %-16s %-16s at (%7.1f, %6.1f)" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
say "[llength $tied] cells tied, [llength $removed_nets] output nets removed"

# Hold every touched net to the fanout limit, and keep clock nets out
set touched [lsort -unique $touched]
set crowded {}
foreach net $touched {
  set name [$net getName]
  if {[dict exists $clocks $name]} { error "the change touches clock net $name" }
  if {[regexp {^spare_\d+_(low|high)$} $name]} continue
  if {[fanout $net] > $fanout_limit} { lappend crowded "$name ([fanout $net])" }
}
if {[llength $crowded]} { error "nets over the fanout limit of $fanout_limit: [join $crowded {, }]" }

# Reroute the touched nets only, with the clock nets left as they are
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name net} $clocks { $net setDoNotTouch 1 }
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
dict for {name net} $clocks { $net setDoNotTouch 0 }

# Nets rerouted, asked for or not
set after [all_wiring]
set asked [lmap net $touched { $net getName }]
set changed {}
dict for {name items} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} { lappend changed $name }
}
set unasked {}
foreach name $changed {
  if {$name ni $asked} { lappend unasked $name }
}
say "nets rerouted: [llength $changed], [llength $asked] asked for"
foreach name $asked {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  say [format "  %-32s %3d pins %8.1f um" $name [llength [$net getITerms]] $length]
}
if {[llength $unasked]} {
  say "rerouted without being asked: [join $unasked {, }]"
}

# Clock wiring must equal the derivative's
set moved {}
dict for {name net} $clocks {
  if {![dict exists $after $name] || [dict get $after $name] ne [dict get $before $name]} { lappend moved $name }
}
if {[llength $moved]} {
  close $report
  error "clock wiring differs from the derivative's on [llength $moved] nets: [join [lrange $moved 0 9] {, }]"
}
say "clock wiring equals the derivative's on all [dict size $clocks] clock nets"

write_db $::env(ECO_OUT_DB)
close $report
puts "eco: wrote $::env(ECO_OUT_DB)"
