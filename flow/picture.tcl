read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Rails and the M8 and M9 mesh would cover the cells, so only pins and M4 to M7 are drawn.
set options {}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Tracks/Pref" false} -display_option {"Tracks/Non Pref" false}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image {*}$options -resolution [expr {[$die dx] / double($dbu) / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
