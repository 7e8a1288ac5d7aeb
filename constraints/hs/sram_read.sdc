# SRAM read

# The SRAM read port needs 6.45 to 6.86 ns from clock to data at the slow
# corner, more than a cycle. Each reader raises the read enable for one cycle
# only, keeps it low in the next, and takes the word two edges after the read,
# so the outputs hold for two cycles. Allow two cycles for setup and keep the
# hold check at the launching edge. The reader's assertions (no read in the
# cycle after a read, no capture meeting a passing word) prove the exception
# in every bench run. The baseline trial of the B tree, whose reader takes
# the word one edge after the read, sets HS_ONE_CYCLE_READ and keeps the
# single-cycle check.
if {![info exists ::env(HS_ONE_CYCLE_READ)]} {
  set sram_read_data [get_pins */B_DOUT*]
  set_multicycle_path 2 -setup -through $sram_read_data
  set_multicycle_path 1 -hold -through $sram_read_data
}
