# Outline from the netlist

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]

# Sum the cell area as placement will start it, with every flip-flop a scan
# one and without the buffers of synthesis, which the floorplan removes
set sram_area 0.0
set cell_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} continue

  # The floorplan gives every tied pin a tie cell of its own
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set loads 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $::scan_twin [$master getName]]} {
    set scan_extra [expr {$scan_extra + [master_area [dict get $::scan_twin [$master getName]]] - $area}]
  }
}

# Add the spares, one group per spare pitch squared of cell region and those of the coverage round
set group_area 0.0
foreach name [concat $::spare_flops $::spare_gates $::spare_ties] {
  set group_area [expr {$group_area + [master_area $name]}]
}
set start_area [expr {$cell_area + $scan_extra}]
set spare_area 0.0
for {set i 0} {$i < 5} {incr i} {
  set region [expr {($start_area + $spare_area) / $::target_utilization}]
  set spare_area [expr {ceil($region / ($::spare_pitch * $::spare_pitch) * (1.0 + $::spare_topup)) * $group_area}]
}
set start_area [expr {$start_area + $spare_area}]

# Solve the core for the utilization, with a die of the given aspect ratio
set core_area [expr {$sram_area + $start_area / $::target_utilization}]
set margin $::pin_margin
set b [expr {2.0 * $margin * ($::aspect_ratio - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $::aspect_ratio * $core_area)) / (2.0 * $::aspect_ratio)}]
set core_width [expr {$core_area / $core_height}]

# Snap the core to whole rows and sites
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

puts [format "floorplan: cells %.0f um2, scan %+.0f um2, spares %.0f um2, start %.0f um2" $cell_area $scan_extra $spare_area $start_area]
puts [format "floorplan: SRAMs %.0f um2, core %.1f x %.1f um (%.3f mm2), die %.1f x %.1f um, ratio %.3f" \
  $sram_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: starting utilization %.2f%%" [expr {100.0 * $start_area / ($core_width * $core_height - $sram_area)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
