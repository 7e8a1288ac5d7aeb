# Constraint check on a stage's database

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(CHECK_DB)

# Fail on anything that reading the constraints reports, such as a name that matches nothing
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
if {[string trim $messages] ne ""} {
  puts $messages
  puts "constraints: $::env(CHECK_SDC) does not read clean"
  exit 1
}

# Fail on unconstrained endpoints, unclocked registers, loops and ports without delays
with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
  puts $findings
  puts "constraints: check_setup finds faults in $::env(CHECK_DB)"
  exit 1
}
puts "constraints: $::env(CHECK_SDC) reads clean on $::env(CHECK_DB), every endpoint constrained"
