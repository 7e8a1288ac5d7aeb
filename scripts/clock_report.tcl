# Clock insertion delay and skew

set insertion_limit 2.7
set skew_limit 0.6

# Load the layout at one corner, with the functional constraints. The limits
# are the slow corner's, and the fast corner's figures are printed for the
# chip's own clock tree.
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
if {$corner ni {slow fast}} { error "clock: corner '$corner' is neither slow nor fast" }
set libs [list $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)]
if {[info exists ::env(CLOCK_LIBS)]} { set libs $::env(CLOCK_LIBS) }
foreach lib $libs {
  if {![string match "*_${corner}_*" [file tail $lib]]} { error "clock: $lib is not a $corner corner library" }
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set constraints constraints/func.sdc
if {[info exists ::env(CLOCK_SDC)]} { set constraints $::env(CLOCK_SDC) }
read_sdc $constraints
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate a placed one. The kit has one extraction
# model, so both corners use the same parasitics.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  puts "clock: extracting the routed layout"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  puts "clock: estimating wires from placement"
  estimate_parasitics -placement
}

# Walk a clock network from its port, through buffers, delay cells and gates,
# and return its sinks, clock cells and SRAM clock pins
proc clock_sinks {block port} {
  set net [$block findNet $port]
  if {$net eq "NULL"} { error "clock: no net on port $port" }
  set sinks {}
  set cells 0
  set macro_pins 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate\w*|slgcp|lgcp)_} $master]} {
        incr cells
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isBlock]} { incr macro_pins }
      }
    }
  }
  if {![llength $sinks]} { error "clock: no sink found below $port" }
  list $sinks $cells $macro_pins
}

# Late arrival of each pin; a pin without one fails the check
proc late_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} { error "clock: no arrival at $name" }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

# Clock pins of the registers that capture from the input ports or launch
# to the output ports, kept only where the clock reaches them
proc port_registers {arrivals inputs outputs} {
  set plain {}
  dict for {name arrival} $arrivals { dict set plain [string map {\\ {}} $name] $arrival }
  set names {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    lappend names "[get_full_name [get_property $pin instance]]/CLK"
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    lappend names [get_full_name $pin]
  }
  set found {}
  foreach name $names {
    set name [string map {\\ {}} $name]
    if {[dict exists $plain $name]} { dict set found $name [dict get $plain $name] }
  }
  if {![dict size $found]} { error "clock: no register found on a port path of $inputs $outputs" }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Measure core_clk over every sink
lassign [clock_sinks $block core_clk] sinks cells macro_pins
set arrivals [late_arrivals $sinks]
set ordered [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ordered 0 1] first_name first
lassign [lrange $ordered end-1 end] last_name last
set skew [expr {$last - $first}]
set core_mean [mean [dict values $arrivals]]

# Measure the port registers of both clocks
set core_ports [dict values [port_registers $arrivals \
  {adc_data[*] adc_valid hb_strobe link_ready} {link_data[*] link_valid link_last}]]
lassign [clock_sinks $block reg_clk] reg_sinks
set reg_ports [dict values [port_registers [late_arrivals $reg_sinks] \
  {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}]]

# Judge against the specification's limits at the slow corner only
set faults 0
set lines {}
lappend lines [format "core_clk at the %s corner, %s, late arrivals with derates" $corner [expr {$routed ? "extracted" : "placement estimate"}]]
lappend lines [format "sinks                  %d (%d SRAM clock pins), %d clock cells" [llength $sinks] $macro_pins $cells]
lappend lines [format "earliest sink          %.3f ns at %s" $first $first_name]
lappend lines [format "latest sink            %.3f ns at %s" $last $last_name]
lappend lines [format "mean arrival           %.3f ns" $core_mean]
foreach {label value limit} [list insertion $last $insertion_limit skew $skew $skew_limit] {
  if {$corner ne "slow"} {
    lappend lines [format "%-22s %.3f ns, limit %.1f ns at the slow corner: not judged here" $label $value $limit]
    continue
  }
  set ok [expr {$value <= $limit}]
  if {!$ok} { incr faults }
  lappend lines [format "%-22s %.3f ns, limit %.1f ns: %s" $label $value $limit [expr {$ok ? "pass" : "FAIL"}]]
}
foreach {clock values} [list core_clk $core_ports reg_clk $reg_ports] {
  set port_mean [mean $values]
  set offset [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $port_mean)} }]]
  lappend lines [format "port registers %-7s %d, %.3f to %.3f ns, mean %.3f ns, farthest %.3f ns from it" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_mean $offset]
}

set file [open $::env(CLOCK_REPORT) w]
foreach line $lines {
  puts "clock: $line"
  puts $file $line
}
close $file
if {$faults} { error "clock: $faults of the limits missed" }
