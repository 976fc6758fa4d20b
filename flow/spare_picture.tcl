read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SCALE BAR
# The scale bar option is not drawn into a saved image, so a ruler of about a fifth of the die,
# just below it, stands in for it.
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach length {1 2 5 10 20 50 100 200 500} {
  if {$length <= [$die dx] / $dbu / 5} {
    set bar $length
  }
}
set bar_x [expr {[$die xMin] / $dbu + 2}]
set bar_y [expr {[$die yMin] / $dbu - 3}]

# PICTURE
# SPARE_PREFIX names the spare instances, as in the spares stage.
# Highlights and rulers need the GUI, which runs here without a window and closes after the image.
# Nets, fill and cell pins are left out, so that the clusters show against the cell outlines.
gui::show {
  if {[select -type Inst -name $::env(SPARE_PREFIX)_* -highlight 3] == 0} {
    error "no instance is named $::env(SPARE_PREFIX)_*"
  }
  gui::add_ruler $bar_x $bar_y [expr {$bar_x + $bar}] $bar_y
  add_label -position [list [expr {$bar_x + $bar + 2}] $bar_y] -anchor "left center" um
  save_image -width $::env(PICTURE_PIXELS) \
    -display_option {Nets/* false} -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
} false
