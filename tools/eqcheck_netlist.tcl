# Placed netlist for the equivalence check, without the scan outputs

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $::env(EQ_DB)

# Take scan_out off the copy, as the reference has none
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
puts "eqcheck: wrote $::env(EQ_NETLIST)"
