# Scan flip-flops

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# Swap every flip-flop for its scan twin under the same name. SCD loops back
# to Q until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] in $::clock_gates} continue
  if {![dict exists $::scan_twin [$master getName]]} {
    if {[lsearch -exact [dict values $::scan_twin] [$master getName]] >= 0} continue
    error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
  }
  set twin [[ord::get_db] findMaster [dict get $::scan_twin [$master getName]]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# Keep the instantiated clock gates as they are
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::clock_gates} {
    $inst setDoNotTouch 1
    incr gates
  }
}
puts "scan: $gates clock gates kept"
