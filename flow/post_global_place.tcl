# After global placement

# Drop the partial blockages of the corridor mouths, which have served global
# placement. The spare groups stand fixed on their own grid, and the placement
# check fails fixed cells that lie under a blockage.
set block [ord::get_db_block]
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "mouths: $partial partial blockages dropped after global placement"

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
