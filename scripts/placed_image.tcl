# Picture of a placed database (writes doc/images/placed.png)

read_db $::env(BMU_DB)

# Show cells and macros over the die
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1200 $::env(BMU_IMAGE)
puts "placed_image: wrote $::env(BMU_IMAGE)"
exit
