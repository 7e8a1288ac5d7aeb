# After global placement

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]

# Drop the partial blockages of the corridor mouths, as the base revision does
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "mouths: $partial partial blockages dropped after global placement"

source [file join [file dirname [info script]] .. spares.tcl]

# Add groups near each lane's running-mean enable until a change like the B
# revision's first one fits there twice. The enable's flop still moves at
# legalization and repair, so the groups are counted well inside the reach
# that the spare cover takes.
set mean_groups 5
set mean_reach 120.0
set added 0
set lanes 0
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.u_coder\.mean_update\$} [string map {\\ {}} [$inst getName]] -> lane]} continue
  incr lanes
  lassign [$inst getLocation] x y
  for {set tries 0} {$tries <= 10} {incr tries} {
    set near 0
    foreach spare $spare_cells {
      if {![string match *_nand2_1 [$spare getName]]} continue
      lassign [$spare getLocation] sx sy
      if {hypot($sx - $x, $sy - $y) <= [dbu $mean_reach]} { incr near }
    }
    if {$near >= $mean_groups || $tries == 10} break
    set place [free_place $x $y]
    if {![llength $place]} break
    build_group {*}$place
    incr added
  }
  puts "spares: lane $lane running mean, $near groups within $mean_reach um"
  if {$near < $mean_groups} { error "spares: lane $lane's running mean has $near groups within $mean_reach um" }
}
if {!$lanes} { error "spares: no running-mean enable found" }
puts "spares: $added groups added near the running-mean enables"

# Move every spare flip-flop to the nearest always enabled leaf, since the
# spares step clocks it from the nearest leaf of any gate
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clock_free_* [$inst getName]] || [[$inst getMaster] getName] ni $::clock_gates} continue
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend leaves $net [[$iterm getInst] getLocation]
    }
  }
}
if {![llength $leaves]} { error "spares: no always enabled leaf" }
set moved 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} continue
  incr flops
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach {net point} $leaves {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne $best} {
    $clock disconnect
    $clock connect $best
    incr moved
  }
}
puts "spares: $moved of $flops spare flip-flops moved to an always enabled leaf"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
