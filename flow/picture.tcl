read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution [expr {[$die dx] / double($dbu) / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
