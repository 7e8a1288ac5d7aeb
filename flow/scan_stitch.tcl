# Scan chains by location

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set scan_masters [dict values $::scan_twin]

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set gate_clock [$driver findITerm CLK]
    set through [expr {$gate_clock ne "NULL" ? $gate_clock : [lindex $inputs 0]}]
    set net [$through getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Sort the scan flip-flops by domain
set domains {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} { error "[$inst getName] is clocked from '$port', not a known clock port" }
  set box [$inst getBBox]
  dict lappend domains $port [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Order one band: east along its lower half, back west along its upper half
proc band_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  concat $lower $upper
}

# Cut the core domain into eight bands of equal count from south to north
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [band_order [lrange $core_flops $first $last]]
}
lappend chains [band_order [dict get $domains reg_clk]]

# Keep each synchronizer's second stage right behind its first stage, so that
# no chain adds a load to a first stage's output or ends on one
proc first_stage {name} { regexp {(^|\.)stage1(\$|$)} [string map {\\ {}} $name] }
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} { return [[$iterm getInst] getName] }
  }
  error "first stage [$inst getName] drives no second stage"
}
set moved 0
for {set chain 0} {$chain < 9} {incr chain} {
  set order [lindex $chains $chain]
  foreach entry $order {
    if {![first_stage [lindex $entry 0]]} continue
    set partner [second_stage [lindex $entry 3]]
    for {set other 0} {$other < 9} {incr other} {
      set at [lsearch -exact -index 0 [lindex $chains $other] $partner]
      if {$at >= 0} break
    }
    if {$at < 0} { error "second stage $partner is in no chain" }
    set partner_entry [lindex $chains $other $at]
    lset chains $other [lreplace [lindex $chains $other] $at $at]
    set order [lindex $chains $chain]
    set here [lsearch -exact -index 0 $order [lindex $entry 0]]
    lset chains $chain [linsert $order [expr {$here + 1}] $partner_entry]
    incr moved
  }
}
puts "scan: $moved synchronizer second stages placed behind their first stages"

# Connect a pin to a net, or to a new net of the given name
proc join_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
proc output_net {inst name} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create [ord::get_db_block] $name] }
  $q getNet
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < 9} {incr chain} {
  set order [lindex $chains $chain]
  if {![llength $order]} { error "chain $chain is empty" }
  if {[first_stage [lindex $order end 0]]} { error "chain $chain ends on a synchronizer first stage" }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 3]
    join_pin [$inst findITerm SCD] $net
    set net [output_net $inst scan_q_[incr ::scan_nets]]
  }

  # Take scan_out off its tie and onto the last flip-flop's output, through a
  # gate on scan_en, so that the port stays at 0 in functional mode as the RTL has it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set port_net [odb::dbNet_create $block scan_out_$chain]
  [$gate findITerm X] connect $port_net
  $scan_out connect $port_net
  $gate setLocation {*}[[lindex $order end 3] getLocation]
  $gate setPlacementStatus PLACED
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $old
  }
  puts "scan: chain $chain on [expr {$chain < 8 ? "core_clk" : "reg_clk"}], [llength $order] flip-flops"
}

# Check that every scan flip-flop is in exactly one chain
set stitched 0
foreach order $chains { incr stitched [llength $order] }
set total [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains reg_clk]]}]
if {$stitched != $total} { error "$stitched flip-flops stitched of $total" }
puts "scan: $total flip-flops in 9 chains"
