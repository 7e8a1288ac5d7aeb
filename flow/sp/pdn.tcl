# Power grid

source [file join [file dirname [info script]] settings.tcl]
set block [ord::get_db_block]
set geometry [lane_geometry $block]

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slices put a VDD strap over the short VDD! pins at every pin edge
set pitch [dict get $geometry strap_pitch]
set width 2.2
set offset [expr {round(([dict get $geometry strap_offset] - $width / 2.0) * 200.0) / 200.0}]
puts [format "grid: TopMetal1 straps %.1f um wide at %.3f um pitch, VDD first at offset %.3f um" $width $pitch $offset]

# Core grid: Metal1 rails, TopMetal1 straps over everything as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - $width}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their Metal4 supply pins, rotated to run east-west, join the straps where they cross
define_pdn_grid -name sram -macro -cells $::sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
