# Core clock trunk, and trees below every gate

source [file join [file dirname [info script]] clock_settings.tcl]
set block [ord::get_db_block]
lassign [gate_kinds $block] taps second

source [file join [file dirname [info script]] clock_tree.tcl]

# Join the always enabled gates of each tap into one, whose clock pins the
# next step shares out again by place
foreach tap $taps {
  set free {}
  foreach iterm [[[$tap findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clock_free_* [$inst getName]]} { lappend free $inst }
  }
  set kept [lindex $free 0]
  foreach gate [lrange $free 1 end] {
    set leaf [[$gate findITerm GCLK] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} { move_pin $iterm [[$kept findITerm GCLK] getNet] }
    }
    set tie_net [[$gate findITerm GATE] getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    $gate setDoNotTouch 0
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $leaf
    odb::dbNet_destroy $tie_net
  }
}

# Copy every second gate for each patch of up to 64 clock pins, and put each
# copy in the middle of its patch, so that one level of buffers reaches every
# pin. A small bank whose pins spread wide is copied for each close patch
# instead, since a buffer below its gate would make it the latest bank.
lassign [gate_kinds $block] taps second
set count 0
foreach gate $second {
  if {[[[$gate findITerm CLK] getNet] getName] eq "reg_clk"} continue
  set net [[$gate findITerm GCLK] getNet]
  set span 100000.0
  if {[llength [$net getITerms]] <= 9 && [reach $net] > [dbu $::bank_reach]} { set span $::bank_span }
  incr count [llength [clone_gate $gate $::bank_patch $span]]
}
detailed_placement
lassign [gate_kinds $block] taps second
puts "clock trunk: second gates of core_clk in $count copies, [llength $second] second gates in all"

source [file join [file dirname [info script]] .. clock_trunk.tcl]

# Build the core clock's trees by hand, fanout eight at every level. Each
# tap gate is copied for every patch of up to 64 second gates, and each copy
# stands among its patch and drives it through one level of buffers. Each
# second gate drives its clock pins through one level of buffers for up to 64
# pins and two for up to 512. The tree builder's binary trees took four
# levels for a hundred sinks, and two such trees stand in series here.
lassign [gate_kinds $block] taps second
set buffers {}
set copies 0
foreach tap $taps {
  foreach gate [clone_gate $tap $::tap_patch] {
    set label [regsub -all {[^A-Za-z0-9]+} [string map {\\ {} .u_cell {}} [$gate getName]] _]
    lappend buffers {*}[build_tree [[$gate findITerm GCLK] getNet] clock_tap_tree_$label 8 $::tree_buffer $::tree_driver 1]
    incr copies
  }
}
puts "clock trees: [llength $taps] tap gates in $copies copies"
set core_second {}
set reg_second {}
foreach gate $second {
  set source [[$gate findITerm CLK] getNet]
  if {[$source getName] eq "reg_clk"} { lappend reg_second $gate; continue }
  lappend core_second $gate
  set label [regsub -all {[^A-Za-z0-9]+} [string map {\\ {} \$ _} [$gate getName]] _]
  lappend buffers {*}[build_tree [[$gate findITerm GCLK] getNet] clock_bank_tree_$label 8 $::tree_buffer $::bank_driver]
}
foreach buffer $buffers { $buffer setDoNotTouch 1 }
detailed_placement
puts "clock trees: [llength $buffers] buffers below [llength $taps] taps and [llength $core_second] second gates"

# Leave the tree builder only the register port's clock and the gates on it
set leaf_nets [list reg_clk]
foreach gate $reg_second { lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName] }
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets]
puts "clock trunk: tree builder on [llength $leaf_nets] nets of reg_clk"
