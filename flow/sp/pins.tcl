# Pins by edge

# Measure the single-port slices first, then place the pins as the released
# revisions do, over the slices that the block now holds
source [file join [file dirname [info script]] settings.tcl]
lane_geometry [ord::get_db_block]
source [file join [file dirname [info script]] .. pins.tcl]
