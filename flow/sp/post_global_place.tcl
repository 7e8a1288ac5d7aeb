# After global placement

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]

# Drop the regions, which have served global placement. Legalization would
# keep every cell outside a region that is not its own, and the spare groups
# go wherever the grid and the cover need them.
set regions [$block getRegions]
foreach region $regions {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
puts "regions: [llength $regions] regions dropped after global placement"

source [file join [file dirname [info script]] spares.tcl]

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
