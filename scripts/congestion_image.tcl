# Congestion picture of a global-routed database

read_db $::env(BMU_DB)
if {![grt::have_routes]} {
  error "congestion_image: $::env(BMU_DB) has no global routes"
}

# Show the routing congestion heat map over the cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1600 $::env(BMU_IMAGE)
puts "congestion_image: wrote $::env(BMU_IMAGE)"
exit
