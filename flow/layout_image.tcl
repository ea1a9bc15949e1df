# Picture of the placed block: macros, cells, pins, blockages and the M8/M9 grid

read_db $::env(PRU_BUILD)/placed.odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false

set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 900.0}] $::env(PRU_BUILD)/placed.png
