# Supply connections

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set faults 0
set shapes {}

# Check that every supply pin sits on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}

# Check that a via reaches every shape of every SRAM supply pin, the short
# VDD! pins at the pin edge included
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMax] < [$box xMin] || [$sbox xMin] > [$box xMax] || [$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    set reached 0
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} { incr reached; break }
      }
    }
    set total [llength [$iterm getGeometries]]
    if {$reached < $total} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has $reached of $total shapes reached by a via"
      incr faults
    }
    dict lappend shapes [[$iterm getMTerm] getName] $reached
  }
}
dict for {pin counts} $shapes {
  puts "grid: SRAM pin $pin reached on [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] shapes"
}

# Check each supply net as a connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    puts "grid: $net: $message"
    incr faults
  }
}
if {$faults} { error "$faults supply faults" }
puts "grid: every supply pin connected, VDD and VSS grids whole"
