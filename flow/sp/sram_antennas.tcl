# Antenna diodes at the SRAMs

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# The SRAM's abstract has no antenna values, so the router cannot protect the
# gates behind its inputs, nor the gates that its outputs drive. Put a diode
# beside each of them before global routing.
proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode antenna_sram_$count]
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A net from a tie cell has the tie cell's diffusion on it already
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set count 0
set halo [dbu [expr {$::macro_halo / 2.0}]]
foreach {lane sram} [lane_macros $block] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [tied $net]} continue
    if {[$iterm isInputSignal]} {
      # Stand just outside the pin edge, level with the pin
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x [expr {[pin_side $sram] eq "east" ? [$box xMax] + $halo : [$box xMin] - $halo}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $sram} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antennas: $count diodes at the SRAM pins and at the gates that the SRAMs drive"

detailed_placement
global_connect
check_placement
