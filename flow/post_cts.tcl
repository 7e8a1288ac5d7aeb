# After the clock tree

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]

# Clock pins below a net, through the buffers and inverters of the tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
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

# Collect the gates that the trunk taps, with their sinks
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::clock_gates} {
    dict set gates $inst [tree_sinks [[$inst findITerm GCLK] getNet]]
  }
}

# Pad the early taps until the sinks of every gate arrive, on average,
# within 100 ps of the latest gate's. A delay cell takes the large steps and a
# small buffer the last ones; each step is measured, so no tap overshoots much.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set steps {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.09}
for {set round 1} {$round <= 16} {incr round} {
  set means {}
  dict for {gate sinks} $gates { dict set means $gate [mean_arrival $sinks] }

  # Learn each cell's step from the taps padded in the last round
  if {$round > 1} {
    set learned {}
    foreach {gate cell before} $padded { dict lappend learned $cell [expr {[dict get $means $gate] - $before}] }
    dict for {cell rises} $learned { dict set steps $cell [expr {[tcl::mathop::+ {*}$rises] / [llength $rises]}] }
  }

  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded {}
  dict for {gate mean} $means {
    set short [expr {$latest - $mean}]
    if {$short < 0.1} continue
    set cell [expr {$short >= [dict get $steps sg13g2_dlygate4sd1_1] + 0.05 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    lassign [$gate getLocation] x y
    set gate_cell [get_cells [$gate getName]]
    set gate_clock [get_pins "[$gate getName]/CLK"]

    # Lift dont_touch on the gate and its tap net for the insertion only
    set tap_net [get_nets -of_objects $gate_clock]
    unset_dont_touch $gate_cell
    unset_dont_touch $tap_net
    set pad [insert_buffer -buffer_cell $cell -load_pins $gate_clock \
      -location [list [um $x] [um $y]] -buffer_name clock_pad -net_name clock_pad]
    set_dont_touch $pad
    set_dont_touch $gate_cell
    set_dont_touch $tap_net
    set_dont_touch [get_nets -of_objects $gate_clock]
    lappend padded $gate $cell $mean
  }
  puts [format "clock pads: round %d, latest gate mean %.3f ns, %d taps padded, steps %s" \
    $round $latest [expr {[llength $padded] / 3}] [dict map {cell step} $steps { format %.3f $step }]]
  if {![llength $padded]} break
  estimate_parasitics -placement
}
dict for {gate mean} $means {
  puts [format "clock pads: %s, %d sinks, mean arrival %.3f ns" [$gate getName] [llength [dict get $gates $gate]] $mean]
}
detailed_placement

source [file join [file dirname [info script]] port_buffers.tcl]

# Re-read the constraints now that the tree sets the port budgets
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
