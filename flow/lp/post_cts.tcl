# After the clock tree

source [file join [file dirname [info script]] clock_settings.tcl]
set block [ord::get_db_block]

# Clock pins below a net, through the buffers, inverters and delay cells of the tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

# Collect the second gates below each tap with their sinks. Those of reg_clk
# keep the tree builder's balance, as the register port's own tree.
lassign [gate_kinds $block] taps second
set second_names [lmap gate $second { $gate getName }]
set gates {}
set tap_gates {}
foreach tap $taps {
  set below {}
  foreach pin [tree_sinks [[$tap findITerm GCLK] getNet]] {
    set name [lindex [split $pin /] 0]
    set index [lsearch -exact $second_names $name]
    if {$index < 0} { error "$pin is below [$tap getName] but no second gate" }
    set gate [lindex $second $index]
    dict set gates $gate [tree_sinks [[$gate findITerm GCLK] getNet]]
    lappend below "$name/CLK"
  }
  dict set tap_gates $tap $below
}
puts "clock pads: [dict size $gates] second gates below [llength $taps] taps"

# Pad cells at one clock pin, the largest steps first, until it is short by
# less than the smallest step. Arguments: instance, its clock pin, the time
# it is short.
proc pad_pin {inst pin short} {
  lassign [$inst getLocation] x y
  set cell_name [$inst getName]
  set added 0
  foreach {cell step} $::pad_steps {
    while {$short >= $step} {
      unset_dont_touch [get_cells $cell_name]
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins "$cell_name/$pin"] \
        -location [list [um $x] [um $y]] -buffer_name clock_pad -net_name clock_pad]
      set_dont_touch $pad
      set_dont_touch [get_cells $cell_name]
      set short [expr {$short - $step}]
      incr added
    }
  }
  return $added
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the early taps first, one chain each, so that the second gates below
# every tap see the clock when those below the latest tap do
set means {}
dict for {tap pins} $tap_gates { dict set means $tap [mean_arrival $pins] }
set latest [tcl::mathfunc::max {*}[dict values $means]]
set pads 0
dict for {tap mean} $means {
  unset_dont_touch [get_nets -of_objects [get_pins "[$tap getName]/CLK"]]
  incr pads [pad_pin $tap CLK [expr {$latest - $mean}]]
  set_dont_touch [get_nets -of_objects [get_pins "[$tap getName]/CLK"]]
}
puts [format "clock pads: %d cells at the taps, second gates' clock at %.3f ns" $pads $latest]
estimate_parasitics -placement

# Then pad the second gates whose sinks arrive early, on average, against
# the latest. The target stays fixed, and a gate short by less than the
# tolerance keeps its time, which the skew budget below second gates allows.
set means {}
dict for {gate sinks} $gates { dict set means $gate [mean_arrival $sinks] }
set target [tcl::mathfunc::max {*}[dict values $means]]
set pads 0
set padded 0
dict for {gate mean} $means {
  set short [expr {$target - $mean}]
  if {$short < $::pad_tolerance} continue
  incr pads [pad_pin $gate CLK [expr {$short - $::pad_tolerance / 2.0}]]
  incr padded
}
estimate_parasitics -placement
set means {}
dict for {gate sinks} $gates { dict set means $gate [mean_arrival $sinks] }
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "clock pads: %d cells at %d second gates; means %.3f to %.3f ns, within %.3f ns" \
  $pads $padded [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $spread]
detailed_placement

source [file join [file dirname [info script]] .. port_buffers.tcl]

# Re-read the constraints now that the tree sets the port budgets
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, load and fanout where the gate copies joined the enable and
# scan_en nets, then setup and hold at both corners
repair_design
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
