# B revision spare rewiring

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc say {text} {
  puts "eco: $text"
  puts $::report $text
}

# Spare cells by group, and the free ones
set spare_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
  dict set spare_groups $group $kind $inst
}
set free {}
dict for {group cells} $spare_groups {
  dict for {kind inst} $cells {
    if {![string match tie* $kind]} { lappend free $inst }
  }
}
say "[dict size $spare_groups] spare groups, [llength $free] spare gates and flip-flops"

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

# Centre of the drivers of a list of nets
proc midpoint {nets} {
  set sx 0
  set sy 0
  foreach net $nets {
    lassign [centre [driver_of $net]] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $nets]}] [expr {$sy / [llength $nets]}]
}

proc group_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

# Nearest free spare of a kind, and its distance
proc nearest {kind point {accept {}}} {
  global free
  lassign $point x y
  set best ""
  set best_distance inf
  foreach inst $free {
    if {![regexp "^spare_\\d+_${kind}\$" [$inst getName]]} continue
    if {[llength $accept] && ![{*}$accept $inst]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Free spares of a kind within reach
proc within {kind point} {
  global free reach
  lassign $point x y
  set count 0
  foreach inst $free {
    if {![regexp "^spare_\\d+_${kind}\$" [$inst getName]]} continue
    lassign [centre $inst] cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} { incr count }
  }
  return $count
}

# Take the nearest free spare of a kind, as long as it is within reach
proc take {kind point {accept {}}} {
  global free reach
  lassign [nearest $kind $point $accept] best distance
  if {$best eq "" || $distance > $reach} {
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
      set net [odb::dbNet_create $block eco_b_[incr serial]]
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

# A signal is {net polarity}, where polarity 0 means that the net carries
# its complement. Two-input OR and AND are mapped onto whichever spare gate
# is nearest and takes the inputs in the polarity they come in; a mux takes
# any polarity, and an inverter is added only when neither fits.
set used {}
proc place_gate {kind point inputs label} {
  global used reach
  # A NOR whose other input stays tied low inverts as well
  if {$kind eq "inv_1" && [lindex [nearest inv_1 $point] 1] > $reach} { set kind nor2_1 }
  set inst [take $kind $point]
  foreach {pin net} $inputs { hook $inst $pin $net }
  set out [output_net $inst]
  lappend used [list $label $inst $out]
  return $out
}

proc gate_or {a b point {want ""}} {
  lassign [roomy $a $point] net_a pol_a
  lassign [roomy $b $point] net_b pol_b
  set options {}
  if {$pol_a && $pol_b} {
    lappend options or2_1 1 nor2_1 0
  } elseif {!$pol_a && !$pol_b} {
    lappend options nand2_1 1 and2_1 0
  }
  # Muxes are kept for the selects that need them, so a plain gate in
  # reach comes first
  set choice ""
  foreach round [list $options [list mux2_1 $pol_b]] {
    set choice_distance [expr {$::reach + 1}]
    foreach {kind pol} $round {
      if {$want ne "" && $pol != $want} continue
      lassign [nearest $kind $point] inst distance
      if {$inst ne "" && $distance < $choice_distance} {
        set choice [list $kind $pol]
        set choice_distance $distance
      }
    }
    if {$choice ne ""} break
  }
  if {$choice ne ""} {
    lassign $choice kind pol
    set inst [lindex [nearest $kind $point] 0]
    if {$kind eq "mux2_1"} {
      set constant [tie $inst [expr {$pol_b ? "high" : "low"}]]
      if {$pol_a} {
        set inputs [list S $net_a A0 $net_b A1 $constant]
      } else {
        set inputs [list S $net_a A0 $constant A1 $net_b]
      }
    } else {
      set inputs [list A $net_a B $net_b]
    }
    return [list [place_gate $kind $point $inputs "$kind"] $pol]
  }
  # Turn the first input round and try again
  set flipped [place_gate inv_1 $point [list A $net_a] inv_1]
  return [gate_or [list $flipped [expr {!$pol_a}]] $b $point $want]
}

proc flip {signal} {
  lassign $signal net pol
  list $net [expr {!$pol}]
}

proc gate_and {a b point {want ""}} {
  if {$want ne ""} { set want [expr {!$want}] }
  flip [gate_or [flip $a] [flip $b] $point $want]
}

proc signal_point {signals} {
  midpoint [lmap signal $signals { lindex $signal 0 }]
}

# Reduce a list of signals pairwise with OR, keeping the tree shallow
proc or_tree {signals {want ""}} {
  while {[llength $signals] > 1} {
    set next {}
    foreach {a b} $signals {
      if {$b eq ""} {
        lappend next $a
        continue
      }
      set last [expr {[llength $signals] == 2}]
      lappend next [gate_or $a $b [signal_point [list $a $b]] [expr {$last ? $want : ""}]]
    }
    set signals $next
  }
  return [lindex $signals 0]
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the base layout" }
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

# The signal's own net if it can take one more load, or else the nearest
# copy that can, of the same polarity where one exists. A signal is
# {net polarity}; with only_same set, copies of the other polarity are left out.
proc roomy {signal point {only_same 0}} {
  global fanout_limit
  lassign $signal net pol
  if {[fanout $net] < $fanout_limit} { return $signal }
  lassign $point x y
  set best ""
  set best_distance inf
  foreach copy [copies $net] {
    lassign $copy candidate relative
    if {$only_same && !$relative} continue
    if {[fanout $candidate] >= $fanout_limit} continue
    if {[catch {driver_of $candidate} driver]} continue
    lassign [centre $driver] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {!$relative} { set distance [expr {$distance + [dbu 1000.0]}] }
    if {$distance < $best_distance} {
      set best [list $candidate [expr {$relative ? $pol : !$pol}]]
      set best_distance $distance
    }
  }
  if {$best eq ""} { return [list [make_room $net $point] $pol] }
  return $best
}

# A load that only the scan shift reads: a scan data pin, or a hold buffer
# in front of scan data pins alone
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} continue
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { return 0 }
    }
    return 1
  }
  return 0
}

# Give a full net room for one more load. A spare OR gate with one input
# tied low buffers the net, and a load that only the scan shift reads moves
# behind it, so no functional path gets slower. The buffer serves the new
# load too.
proc make_room {net point} {
  set moved ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_only $iterm]} { set moved $iterm; break }
  }
  if {$moved eq ""} { error "[$net getName] is at the fanout limit and has no scan-only load to move" }
  lassign [nearest or2_1 $point] or_gate or_distance
  lassign [nearest and2_1 $point] and_gate and_distance
  set kind [expr {$or_distance <= $and_distance ? "or2_1" : "and2_1"}]
  set copy [place_gate $kind $point [list A $net] buffer]
  set gate [lindex $::used end 1]
  hook $gate B [tie $gate [expr {$kind eq "or2_1" ? "low" : "high"}]]
  hook [$moved getInst] [[$moved getMTerm] getName] $copy
  say "[$net getName] is at the fanout limit: [[$moved getInst] getName] moves behind [$gate getName]"
  return $copy
}

# Trace a slot multiplexer's output from its eight source flip-flops: the
# first net that all eight slots reach and whose fan-in holds nothing else
# but the allowed flip-flops (the sources and the slot select).
proc inverting {master} {
  if {[regexp {^sg13g2_(inv|nand|nor|a\d+oi|o\d+ai)} $master]} { return 1 }
  if {[regexp {^sg13g2_(buf|and|or|a\d+o|o\d+a)} $master]} { return 0 }
  error "cannot tell the polarity through $master"
}

proc fan_in_flops {net limit} {
  set seen {}
  set flops {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    if {[catch {driver_of $current} inst]} { return {} }
    if {[[$inst getMaster] isSequential]} {
      lappend flops [string map {\\ {}} [$inst getName]]
      continue
    }
    if {[dict size $seen] > $limit} { return {} }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
    }
  }
  return [lsort -unique $flops]
}

proc slot_mux {sources allowed label} {
  # Walk forward a slot at a time, keeping each net's polarity from its flip-flop
  set reached {}
  set parity {}
  foreach source $sources {
    set front [list $source 0]
    for {set depth 0} {$depth < 6} {incr depth} {
      set next {}
      foreach {net pol} $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} continue
          foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set onward [$out getNet]
            set id [$onward getId]
            if {[catch {inverting [$master getName]} turn]} { set turn x }
            set onward_pol [expr {$turn eq "x" || $pol eq "x" ? "x" : $pol ^ $turn}]
            if {![dict exists $reached $id $source]} {
              dict set reached $id $source $depth
              dict set parity $id $source $onward_pol
              lappend next $onward $onward_pol
            }
          }
        }
      }
      set front $next
    }
  }

  # Take the shallowest net that every slot reaches and that selects only
  set best ""
  set best_depth inf
  dict for {id hits} $reached {
    if {[dict size $hits] != 8} continue
    set depth [tcl::mathfunc::max {*}[dict values $hits]]
    if {$depth >= $best_depth} continue
    set net [odb::dbNet_getNet $::block $id]
    set flops [fan_in_flops $net 200]
    if {[lsort $flops] ne [lsort $allowed]} continue
    set pols [lsort -unique [dict values [dict get $parity $id]]]
    if {[llength $pols] != 1 || $pols eq "x"} continue
    set best [list $net [expr {!$pols}]]
    set best_depth $depth
  }
  if {$best eq ""} { error "no net carries $label" }
  return $best
}

# The count of slot s, bit b, is flip-flop bunch_count[13 s + b], selected
# by u_finder.out_slot
proc count_bit {lane bit} {
  set prefix "g_lane\[$lane\].u_lane"
  set sources {}
  set allowed {}
  for {set slot 0} {$slot < 8} {incr slot} {
    set flop [cell "$prefix.u_coder.bunch_count\[[expr {13 * $slot + $bit}]\]\$_DFFE_PP0P_"]
    lappend sources [pin_net $flop Q]
    lappend allowed [string map {\\ {}} [$flop getName]]
  }
  for {set i 0} {$i < 3} {incr i} {
    lappend allowed [string map {\\ {}} [[cell "$prefix.u_finder.out_slot\[$i\]\$_DFF_PP0_"] getName]]
  }
  slot_mux $sources $allowed "lane $lane: bit $bit of the current slot's count"
}

# Open an incremental global route on the layers of the base run
source [file join [file dirname [info script]] .. .. flow route_layers.tcl]
global_route -start_incremental

# Change 1: hold the running sum for the first two differences of a bunch

for {set lane 0} {$lane < 4} {incr lane} {
  set flop [cell "g_lane\[$lane\].u_lane.u_coder.mean_update\$_DFF_PP0_"]
  set proceed [list [pin_net $flop D] 1]
  set count {}
  for {set bit 0} {$bit < 13} {incr bit} { lappend count [count_bit $lane $bit] }
  say "lane $lane: count bits [join [lmap signal $count { format %s%s [expr {[lindex $signal 1] ? {} : {~}}] [[lindex $signal 0] getName] }]], proceed [[lindex $proceed 0] getName]"

  # count >= 3: any of bits 2 to 12, or bits 1 and 0 together
  set low_pair [gate_and [lindex $count 0] [lindex $count 1] [signal_point [lrange $count 0 1]]]
  set three [or_tree [concat [lrange $count 2 end] [list $low_pair]]]
  set update [gate_and $proceed $three [centre $flop] 1]
  hook $flop D [lindex $update 0]
  say "lane $lane: mean_update D now [[lindex $update 0] getName]"
}
set lane_gates [llength $used]

# Change 2: truncated-frame flag, its header bit and its sticky status bit

# A spare flip-flop must sit on a leaf of one of the given clock gates
proc on_clock {gates inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set driver [driver_of $net]
    if {[string map {\\ {}} [$driver getName]] in $gates} { return 1 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Nets of the base netlist that synthesis named by number: the flags-word
# select (state HEADER and header_index 1), the complement of word_data[15],
# the load enable of done_merged and the FRAMER_STATUS address decode. They
# were matched against the RTL by their function, and the equivalence check
# of the B netlist proves the choice. Each is checked against its driver.
proc named_net {name master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name in the base layout" }
  set driver [[driver_of $net] getMaster]
  if {[$driver getName] ne $master} { error "net $name is driven by [$driver getName], not $master" }
  return $net
}

# Any lane truncated in the outgoing slot: OR over lanes per slot, then
# select the slot with out_ptr[1:0]
set slot_select {}
for {set i 0} {$i < 2} {incr i} {
  lappend slot_select [pin_net [cell "u_framer.out_ptr\[$i\]\$_DFFE_PP0P_"] Q]
}
set per_slot {}
for {set slot 0} {$slot < 4} {incr slot} {
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend lanes [list [pin_net [cell "u_framer.seg_trunc\[$lane\]\[$slot\]\$_DFFE_PP0P_"] Q] 1]
  }
  lappend per_slot [or_tree $lanes 1]
}
# A select that comes as its complement swaps the mux's data inputs
proc select_mux {select zero one point} {
  lassign [roomy [list $select 1] $point] net pol
  if {!$pol} { lassign [list $one $zero] zero one }
  place_gate mux2_1 $point [list S $net A0 $zero A1 $one] mux2_1
}
set point [signal_point $per_slot]
set low [select_mux [lindex $slot_select 0] [lindex $per_slot 0 0] [lindex $per_slot 1 0] $point]
set high [select_mux [lindex $slot_select 0] [lindex $per_slot 2 0] [lindex $per_slot 3 0] $point]
set truncated [select_mux [lindex $slot_select 1] $low $high $point]
say "framer: frame truncated on [$truncated getName]"

# Header flag bit 15. The base layout has no net for word_data[15] itself,
# only its complement (the flags word drives it to 0), which feeds both the
# link register path and the CRC.
set flags_select [list [named_net _001201_ sg13g2_and2_1] 1]
set word_complement [named_net _011796_ sg13g2_and4_2]
set word_loads {}
foreach iterm [$word_complement getITerms] {
  if {[$iterm isInputSignal]} { lappend word_loads $iterm }
}
lassign [centre [driver_of $word_complement]] wx wy
set flag [gate_and $flags_select [list $truncated 1] [list $wx $wy]]
set word [gate_or [list $word_complement 0] $flag [list $wx $wy] 0]
foreach iterm $word_loads {
  hook [$iterm getInst] [[$iterm getMTerm] getName] [lindex $word 0]
}
say "framer: word_data\[15\] complement moves from [$word_complement getName] to [[lindex $word 0] getName] ([llength $word_loads] loads)"

# done_truncated beside done_merged, loaded at the same enable
set merged [cell {u_framer.done_merged$_DFFE_PP0P_}]
set framer_clock [list on_clock u_framer.u_cg.u_cell]
set done [take {flop\d} [centre $merged] $framer_clock]
set done_q [pin_net $done Q]
set enable [named_net _022167_ sg13g2_inv_1]
set done_d [select_mux $enable $done_q $truncated [centre $merged]]
hook $done D $done_d
hook $done RESET_B [lindex [roomy [list [pin_net $merged RESET_B] 1] [centre $done] 1] 0]
lappend used [list flop $done $done_q]
say "framer: done_truncated is [$done getName] on [[[$done findITerm CLK] getNet] getName]"

# truncated_sent beside merged_sent: set by a sent truncated frame, cleared
# by writing 1 to FRAMER_STATUS bit 15, with the set winning
set status [cell {u_framer.u_regs.merged_sent$_DFFE_PP0P_}]
set sent [take {flop\d} [centre $status] $framer_clock]
set sent_q [pin_net $sent Q]
proc regbus_bit {bit {lane 3}} { list [pin_net [cell "g_lane\[$lane\].u_lane.u_regs.regbus_out\[$bit\]\$_DFF_PP0_"] Q] 1 }

# Synthesis left out the last lane's register for write data bit 15
# (regbus_out[31]), since the base framer reads only bit 0. A spare
# flip-flop takes its place, fed from the lane before. Its clock gate, the
# lane's always-enabled one or the framer's, makes no difference to the
# function, because both gates are always enabled outside scan.
set neighbour [cell {g_lane[2].u_lane.u_regs.regbus_out[31]$_DFF_PP0_}]
set stage_point [midpoint [list [pin_net $neighbour Q] [pin_net [cell {g_lane[3].u_lane.u_regs.regbus_out[16]$_DFF_PP0_}] Q]]]
set stage [take {flop\d} $stage_point [list on_clock {g_lane[3].u_lane.u_cg_free.u_cell u_framer.u_cg.u_cell}]]
hook $stage D [lindex [roomy [list [pin_net $neighbour Q] 1] [centre $stage] 1] 0]
hook $stage RESET_B [lindex [roomy [list [pin_net [cell {g_lane[3].u_lane.u_regs.regbus_out[16]$_DFF_PP0_}] RESET_B] 1] [centre $stage] 1] 0]
set write_bit15 [list [pin_net $stage Q] 1]
lappend used [list flop $stage [pin_net $stage Q]]
say "framer: write data bit 15 stage is [$stage getName] on [[[$stage findITerm CLK] getNet] getName]"
set status_hit [list [named_net _010625_ sg13g2_nor2_1] 1]
set frame_sent [list [pin_net [cell {u_framer.u_link.frame_sent$_DFF_PP0_}] Q] 1]
set point [centre $status]
set access [gate_and [regbus_bit 41] [regbus_bit 40] $point]
set bit15 [gate_and $status_hit $write_bit15 $point]
set clear [gate_and $access $bit15 $point]
set hold [gate_and [list $sent_q 1] [flip $clear] $point]
set set_bit [gate_and $frame_sent [list $done_q 1] $point]
set next [gate_or $set_bit $hold $point 1]
hook $sent D [lindex $next 0]
hook $sent RESET_B [lindex [roomy [list [pin_net $status RESET_B] 1] [centre $sent] 1] 0]
lappend used [list flop $sent $sent_q]
say "framer: truncated_sent is [$sent getName] on [[[$sent findITerm CLK] getNet] getName]"

# FRAMER_STATUS bit 15 on the read path
set read [cell {u_framer.u_regs.regreturn_out[15]$_DFF_PP0_}]
set read_old [list [pin_net $read D] 1]
set shown [gate_and $status_hit [list $sent_q 1] [centre $read]]
set read_new [gate_or $read_old $shown [centre $read] 1]
hook $read D [lindex $read_new 0]

# Change 3: a lane disabled for one or two sample periods

# Exclusive OR from plain gates: either input, and not both
proc gate_xor {a b point {want ""}} {
  set either [gate_or $a $b $point]
  set both [gate_and $a $b $point]
  gate_and $either [flip $both] $point $want
}

# A mux of two signals as a third selects, in the polarity that the two
# share. An inverter turns one of them round where their polarities differ.
# Where no spare mux is in reach, three NANDs take its place. A mux taken
# beforehand for a late select gets both inputs in true polarity, so that
# no inverter follows it.
proc choose {select zero one point {mux ""}} {
  set want_pol ""
  if {$mux eq ""} {
    lassign [nearest mux2_1 $point] mux distance
    if {$mux ne "" && $distance <= $::reach} { set mux [take mux2_1 $point] } else { set mux "" }
  } else {
    set want_pol 1
  }
  lassign [roomy $select $point] select_net select_pol
  if {!$select_pol} { lassign [list $one $zero] zero one }
  lassign [roomy $zero $point] zero_net zero_pol
  lassign [roomy $one $point] one_net one_pol
  if {$want_pol eq ""} { set want_pol $zero_pol }
  if {$zero_pol != $want_pol} { set zero_net [place_gate inv_1 $point [list A $zero_net] inv_1] }
  if {$one_pol != $want_pol} { set one_net [place_gate inv_1 $point [list A $one_net] inv_1] }
  if {$mux eq "" && [within nand2_1 $point] < 3} {
    return [gate_or [gate_and [list $select_net 1] [list $one_net $want_pol] $point] \
      [gate_and [list $select_net 0] [list $zero_net $want_pol] $point] $point]
  }
  if {$mux eq ""} {
    set unselect [place_gate inv_1 $point [list A $select_net] inv_1]
    set high [place_gate nand2_1 $point [list A $select_net B $one_net] nand2_1]
    set low [place_gate nand2_1 $point [list A $unselect B $zero_net] nand2_1]
    return [list [place_gate nand2_1 $point [list A $high B $low] nand2_1] $want_pol]
  }
  foreach {pin net} [list S $select_net A0 $zero_net A1 $one_net] { hook $mux $pin $net }
  set out [output_net $mux]
  lappend ::used [list mux2_1 $mux $out]
  list $out $want_pol
}

# A signal's net in true polarity, through an inverter where it comes as
# its complement
proc upright {signal point} {
  lassign [roomy $signal $point] net pol
  if {$pol} { return $net }
  place_gate inv_1 $point [list A $net] inv_1
}

# A signal with room for a given number of new loads: its own net, or else a
# copy through a spare AND gate with one input tied high
proc room_for {signal loads point} {
  global fanout_limit
  if {[fanout [lindex $signal 0]] + $loads <= $fanout_limit} { return $signal }
  lassign [roomy $signal $point] net pol
  set out [place_gate and2_1 $point [list A $net] buffer]
  set gate [lindex $::used end 1]
  hook $gate B [tie $gate high]
  say "[[lindex $signal 0] getName] has no room for $loads loads: [$gate getName] copies it"
  list $out $pol
}

# The closing of a heartbeat period in the capture stage, accept and
# tag_pending, as the gate in front of empty_push takes it. current_active
# resets to 1, so its flip-flop holds the complement.
proc close_signal {lane empty current_q} {
  set gate [driver_of [pin_net $empty D]]
  set master [[$gate getMaster] getName]
  set current_copies [copies $current_q]
  set close ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    switch -regexp -- $master {
      {^sg13g2_and2_} { set taken 1 }
      {^sg13g2_nor2_} { set taken 0 }
      {^sg13g2_nor2b_} { set taken [expr {$pin eq "B_N"}] }
      default { error "lane $lane: empty_push is fed by $master" }
    }
    set net [$iterm getNet]
    set copy [lsearch -inline -index 0 $current_copies $net]
    if {$copy ne ""} {
      if {[lindex $copy 1] != $taken} { error "lane $lane: $master takes current_active, not its complement" }
      continue
    }
    if {$close ne ""} { error "lane $lane: $master has no current_active input" }
    set close [list $net $taken]
  }
  if {$close eq ""} { error "lane $lane: $master takes current_active twice" }
  return $close
}

# Changes 1 and 2 have taken most spares beside each lane's capture and
# finder, and the queue of closings takes about sixty gates a lane, where
# the capture stages of lanes 2 and 3 stand less than 200 um apart. This
# change therefore reaches about three times as far. Its paths start at
# flip-flops or at adc_valid's accept, and pass at most about six gates.
set reach [dbu 400.0]

# Serve the east lanes first, since the framer's change has taken the
# spares around lane 3
foreach lane {3 2 1 0} {
  set prefix "g_lane\[$lane\].u_lane"
  set free_clock [list on_clock "$prefix.u_cg_free.u_cell"]
  set first [llength $used]

  # Closings, the lane's enable and the writer's descriptor push
  set empty [cell "$prefix.u_capture.empty_push\$_DFF_PP0_"]
  set current_flop [cell "$prefix.u_capture.current_active\$_DFFE_PP1P_"]
  set current_q [pin_net $current_flop Q]

  # Build between current_active, where the closing is formed, and
  # empty_push. Lane 3's empty_push stands 500 um west of its capture, among
  # lane 2's, whose spares the gates then leave alone.
  lassign [centre $current_flop] current_x current_y
  lassign [centre $empty] empty_x empty_y
  set point [list [expr {($current_x + $empty_x) / 2}] [expr {($current_y + $empty_y) / 2}]]
  set close [room_for [close_signal $lane $empty $current_q] 5 $point]
  set empty_close [list [pin_net $empty D] 1]
  set current [room_for [list $current_q 0] 5 $point]
  set pushed [list [pin_net [cell "$prefix.u_writer.desc_push\$_DFF_PP0_"] Q] 1]
  say "lane $lane: closing [expr {[lindex $close 1] ? {} : {~}}][[lindex $close 0] getName], current_active ~[$current_q getName], empty close [[lindex $empty_close 0] getName]"

  # Queue of closings: its length and the empty flag of each entry, on the
  # lane's always-enabled branch
  set flops {}
  foreach name {closings_0 closings_1 closing_empty_0 closing_empty_1 closing_empty_2} {
    set flop [take {flop\d} [centre $empty] $free_clock]
    hook $flop RESET_B [lindex [roomy [list [pin_net $empty RESET_B] 1] [centre $flop] 1] 0]
    dict set flops $name $flop
    lappend used [list flop $flop [pin_net $flop Q]]
    say "lane $lane: $name is [$flop getName] on [[[$flop findITerm CLK] getNet] getName]"
  }
  set length_low [list [pin_net [dict get $flops closings_0] Q] 1]
  set length_high [list [pin_net [dict get $flops closings_1] Q] 1]
  set flagged {}
  for {set i 0} {$i < 3} {incr i} { lappend flagged [list [pin_net [dict get $flops closing_empty_$i] Q] 1] }

  # Take a mux for each bit that the late closing selects
  set late {}
  for {set i 0} {$i < 5} {incr i} { lappend late [take mux2_1 $point] }

  # Complements of the length bits, and its value decoded
  set short_low [list [place_gate inv_1 $point [list A [lindex $length_low 0]] inv_1] 1]
  set short_high [list [place_gate inv_1 $point [list A [lindex $length_high 0]] inv_1] 1]
  set waiting [gate_or $length_low $length_high $point]
  set length_is [list \
    [gate_and [flip $waiting] $current $point] \
    [gate_and $length_low $short_high $point] \
    [gate_and $short_low $length_high $point] \
    [gate_and $length_low $length_high $point]]

  # Let the head leave: an empty descriptor at once, a segment on its push
  set goes [gate_or [lindex $flagged 0] $pushed $point]
  set leave [gate_and $waiting $goes $point]

  # Push an empty descriptor straight from an empty queue, or from its head
  hook $empty D [upright [choose $waiting $empty_close [lindex $flagged 0] $point] $point]

  # Join the queue on every segment closing, and on an empty one while
  # others wait. The closing arrives late from adc_valid, so it only selects
  # between next states that come from flip-flops alone, at the last mux of
  # each bit.
  set joins [gate_or $current $waiting $point]

  # Next length: less the leaving head, or that plus one on a join
  set tail_low [choose $leave $length_low $short_low $point]
  set tail_low_turned [choose $leave $short_low $length_low $point]
  set joined_low [choose $joins $tail_low $tail_low_turned $point]
  hook [dict get $flops closings_0] D [upright [choose $close $tail_low $joined_low $point [lindex $late 0]] $point]
  set either [gate_xor $length_low $length_high $point 1]
  set same [list [place_gate inv_1 $point [list A [lindex $either 0]] inv_1] 1]
  set tail_high [choose $leave $length_high $same $point]
  set grown_high [choose $leave $either $length_high $point]
  set joined_high [choose $joins $tail_high $grown_high $point]
  hook [dict get $flops closings_1] D [upright [choose $close $tail_high $joined_high $point [lindex $late 1]] $point]

  # Shift the empty flags down as the head leaves, and write the closing's
  # flag at the tail, the entry at the length less the leaving head. A
  # closing joins at entry 0 only when its period was enabled.
  set shifted [list \
    [choose $leave [lindex $flagged 0] [lindex $flagged 1] $point] \
    [choose $leave [lindex $flagged 1] [lindex $flagged 2] $point] \
    [gate_and [flip $leave] [lindex $flagged 2] $point 1]]
  set leave_again [gate_and $waiting $goes $point]
  for {set i 0} {$i < 3} {incr i} {
    set write [choose $leave_again [lindex $length_is $i] [lindex $length_is [expr {$i + 1}]] $point]
    set joined [choose $write [lindex $shifted $i] [flip $current] $point]
    set next [choose $close [lindex $shifted $i] $joined $point [lindex $late [expr {$i + 2}]]]
    hook [dict get $flops closing_empty_$i] D [upright $next $point]
  }

  # The coded sample's window from the unmasked flags. Flag b of slot s is
  # flip-flop flags[5 s + b], selected by subtract_info[17:15], and fresh
  # is subtract_info[13].
  set bunch [cell "$prefix.u_finder.out_in_bunch\$_DFF_PP0_"]
  set selects {}
  for {set i 15} {$i < 18} {incr i} {
    lappend selects [string map {\\ {}} [[cell "$prefix.u_finder.subtract_info\[$i\]\$_DFF_PP0_"] getName]]
  }
  set flags {}
  for {set bit 0} {$bit < 5} {incr bit} {
    set sources {}
    set allowed $selects
    for {set slot 0} {$slot < 8} {incr slot} {
      set flop [cell "$prefix.u_finder.flags\[[expr {5 * $slot + $bit}]\]\$_DFFE_PP0P_"]
      lappend sources [pin_net $flop Q]
      lappend allowed [string map {\\ {}} [$flop getName]]
    }
    lappend flags [slot_mux $sources $allowed "lane $lane: flag $bit of the current slot"]
  }
  say "lane $lane: flags [join [lmap signal $flags { format %s%s [expr {[lindex $signal 1] ? {} : {~}}] [[lindex $signal 0] getName] }]]"
  set fresh [list [pin_net [cell "$prefix.u_finder.subtract_info\[13\]\$_DFF_PP0_"] Q] 1]
  set any [or_tree $flags]
  set restore [gate_and $fresh $any [centre $bunch]]
  set in_bunch [gate_or [list [pin_net $bunch D] 1] $restore [centre $bunch] 1]
  hook $bunch D [lindex $in_bunch 0]

  # Sum up the lane's part
  set taken [lrange $used $first end]
  set groups [lsort -integer -unique [lmap entry $taken { group_of [lindex $entry 1] }]]
  set gates [llength [lsearch -all -not -index 0 $taken flop]]
  say "lane $lane: change 3 takes $gates gates and [expr {[llength $taken] - $gates}] flip-flops from groups [join $groups {, }]"
}

# List the spares used, with their groups and distances
say "spares used:"
foreach entry $used {
  lassign $entry label inst net
  lassign [centre $inst] x y
  say [format "  %-16s %-8s group %-4s at (%7.1f, %6.1f) drives %s" [$inst getName] $label [group_of $inst] [um $x] [um $y] [$net getName]]
}
set flop_count [llength [lsearch -all -index 0 $used flop]]
say "[expr {[llength $used] - $flop_count}] gates and $flop_count flip-flops, $lane_gates of the gates for change 1"

# Expected wire length of each touched net, by half perimeter
set touched [lsort -unique $touched]
set total 0.0
foreach net $touched {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set total [expr {$total + $length}]
  say [format "  net %-28s %3d pins, %7.1f um half perimeter" [$net getName] [llength $xs] $length]
}
say [format "%d touched nets, %.0f um half perimeter in all" [llength $touched] $total]

# Hold every touched net to the fanout limit
set crowded {}
foreach net $touched {
  set name [$net getName]
  if {[regexp {^spare_\d+_(low|high)$} $name]} continue
  if {[fanout $net] > $fanout_limit} { lappend crowded "$name ([fanout $net])" }
}
if {[llength $crowded]} { error "nets over the fanout limit of $fanout_limit: [join $crowded {, }]" }

# Reroute the touched nets only
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

write_db $::env(ECO_OUT_DB)
close $report
puts "eco: wrote $::env(ECO_OUT_DB)"
