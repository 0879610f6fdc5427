# Layout picture of a stage

if {[info exists ::env(IMAGE_DB)]} {
  set db_file $::env(IMAGE_DB)
} else {
  set db_file $::env(RESULTS_DIR)/3_place.odb
}
read_db $db_file

# Show cells, macros and pins, without supply nets
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Write about 1,000 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_FILE)
