# Core clock insertion delay and skew

set insertion_limit 2.7
set skew_limit 0.6

# Load the layout at the slow corner, with the functional constraints
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate a placed one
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

# Walk the clock network from the port, through buffers, delay cells and gates
set sinks {}
set cells 0
set macro_pins 0
set nets [list [$block findNet core_clk]]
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
if {![llength $sinks]} { error "clock: no sink found below core_clk" }

# Read the late arrival of every sink; a sink without one fails the check
set arrivals {}
foreach name $sinks {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} { error "clock: no arrival at $name" }
  dict set arrivals $name $arrival
}
set ordered [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ordered 0 1] first_name first
lassign [lrange $ordered end-1 end] last_name last
set skew [expr {$last - $first}]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# Spread of the registers on core_clk port paths
set inputs [get_ports {adc_data[*] adc_valid hb_strobe link_ready}]
set outputs [get_ports {link_data[*] link_valid link_last}]
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set clock [get_pins -quiet "[get_full_name [get_property $pin instance]]/CLK"]
  if {[llength $clock]} { dict set port_pins [get_full_name $clock] 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} { dict set port_pins [get_full_name $pin] 1 }
}
set port_arrivals [lmap name [dict keys $port_pins] { get_property [get_pins $name] arrival_max_rise }]
if {![llength $port_arrivals]} { error "clock: no register found on a core_clk port path" }
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set port_offset [tcl::mathfunc::max {*}[lmap a $port_arrivals { expr {abs($a - $port_mean)} }]]

# Judge against the specification's limits
set faults 0
set lines {}
lappend lines [format "core_clk at the slow corner, %s, late arrivals with derates" [expr {$routed ? "extracted" : "placement estimate"}]]
lappend lines [format "sinks                  %d (%d SRAM clock pins), %d clock cells" [llength $sinks] $macro_pins $cells]
lappend lines [format "earliest sink          %.3f ns at %s" $first $first_name]
lappend lines [format "latest sink            %.3f ns at %s" $last $last_name]
lappend lines [format "mean arrival           %.3f ns" $mean]
foreach {label value limit} [list insertion $last $insertion_limit skew $skew $skew_limit] {
  set ok [expr {$value <= $limit}]
  if {!$ok} { incr faults }
  lappend lines [format "%-22s %.3f ns, limit %.1f ns: %s" $label $value $limit [expr {$ok ? "pass" : "FAIL"}]]
}
lappend lines [format "port registers         %d, %.3f to %.3f ns, mean %.3f ns, farthest %.3f ns from it" \
  [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $port_mean $port_offset]

set file [open $::env(CLOCK_REPORT) w]
foreach line $lines {
  puts "clock: $line"
  puts $file $line
}
close $file
if {$faults} { error "clock: $faults of the limits missed" }
