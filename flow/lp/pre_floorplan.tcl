# Second clock gates, then the outline

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }
lassign [gate_kinds $block] taps inferred
if {![llength $taps]} { error "no tap gate matches $::tap_gate_pattern" }
puts "gates: [llength $taps] tap gates, [llength $inferred] gates inferred by synthesis"

# Join the inferred gates of one bank. Synthesis splits a bank at the
# library's fanout limit of eight, one gate to eight flip-flops, but each
# gate takes clock power in every cycle, while the tree that the tree builder
# puts behind one gate switches only when the bank loads.
set banks {}
foreach gate $inferred {
  set key [list [[$gate findITerm CLK] getNet] [[$gate findITerm GATE] getNet]]
  dict lappend banks $key $gate
}
set joined 0
dict for {key gates} $banks {
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set kept [[[lindex $gates 0] findITerm GCLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $gate} continue
      $iterm disconnect
      $iterm connect $kept
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr joined
  }
}
puts "gates: $joined inferred gates joined into [dict size $banks] banks"

# Put every inferred gate's test enable on scan_en, as the tap gates have it,
# so that shift clocks every flip-flop
lassign [gate_kinds $block] taps inferred
foreach gate $inferred {
  set enable [$gate findITerm SCE]
  $enable disconnect
  $enable connect $scan_enable
}

# Give the ungated flip-flops and SRAM clock pins of each tap always enabled
# gates, one for each module and at most a bank of inferred size apiece, so
# that every sink of core_clk lies behind two gates of one kind and the
# second gates can be balanced at their sinks alike
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_slgcp_1]
set added 0
foreach tap $taps {
  set tap_net [[$tap findITerm GCLK] getNet]
  set modules {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] in $::clock_gates} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    dict lappend modules [regsub {\.[^.]*$} $name {}] $iterm
  }

  set label [regsub -all {[^A-Za-z0-9]+} [string map {\\ {} .u_cell {}} [$tap getName]] _]
  dict for {module pins} $modules {
    for {set first 0} {$first < [llength $pins]} {incr first $::free_bank_size} {
      set index $added
      incr added
      set gate [odb::dbInst_create $block $gate_master clock_free_${label}_$index]
      set tie [odb::dbInst_create $block $tie_master clock_free_${label}_${index}_tie]
      set high [odb::dbNet_create $block clock_free_${label}_${index}_on]
      set leaf [odb::dbNet_create $block clock_free_${label}_${index}_clk]
      [$tie findITerm L_HI] connect $high
      [$gate findITerm GATE] connect $high
      [$gate findITerm SCE] connect $scan_enable
      [$gate findITerm CLK] connect $tap_net
      [$gate findITerm GCLK] connect $leaf
      set bank [lrange $pins $first [expr {$first + $::free_bank_size - 1}]]
      foreach iterm $bank {
        $iterm disconnect
        $iterm connect $leaf
      }
      puts "gates: [$gate getName] takes [llength $bank] ungated clock pins of $module"
    }
  }
}
puts "gates: $added always enabled second gates added"

source [file join [file dirname [info script]] .. floorplan.tcl]

# Keep the outline frozen at the block's RTL freeze. A later RTL change
# moves the netlist's area a little either way, and the die-area goal holds
# the frozen outline as a ceiling.
if {[info exists ::env(FROZEN_DIE)]} {
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  puts [format "floorplan: outline frozen at %.2f x %.2f um, starting utilization %.2f%% on it" $die_width $die_height \
    [expr {100.0 * $start_area / ($core_width * $core_height - $sram_area)}]]
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
