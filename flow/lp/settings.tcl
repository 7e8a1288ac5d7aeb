# Low-power derivative settings

source [file join [file dirname [info script]] .. settings.tcl]

# Gates that trunk taps drive, as instantiated in the RTL, and their copies
set ::tap_gate_pattern {*u_cg*.u_cell*}

# Most ungated clock pins behind one always enabled second gate, about the
# largest inferred bank, so that no second gate needs a deeper tree
set ::free_bank_size 96

# Tap gates and second gates (inferred by synthesis or always enabled), as two lists
proc gate_kinds {block} {
  set taps {}
  set second {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_gates} continue
    if {[string match $::tap_gate_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend taps $inst
    } else {
      lappend second $inst
    }
  }
  list $taps $second
}
