# Before global routing

source [file join [file dirname [info script]] .. route_layers.tcl]
source [file join [file dirname [info script]] sram_antennas.tcl]
