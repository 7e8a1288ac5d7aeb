# Global route of a placed layout, with its congestion map

# Read the views and the placed design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::env(CONGESTION_SRAM).lef
read_def $::env(CONGESTION_DEF)

# Route with the flow's layers and reserves
source flow/route_layers.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

# Draw the routing congestion over the placement, without the supply straps
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
}
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
puts "congestion_map: wrote $::env(IMAGE_PNG), $::env(CONGESTION_CSV) and $::env(CONGESTION_REPORT)"
exit
