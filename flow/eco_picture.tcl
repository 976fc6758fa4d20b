read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CHANGED NETS
# PICTURE_NETS is a file of net names, one a line.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file

# AREA
# The wire shapes of the changed nets, grown by 5 um on each side.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set xs {}
set ys {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "changed net $name is not in the layout or has no wiring"
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend xs [$shape xMin] [$shape xMax]
      lappend ys [$shape yMin] [$shape yMax]
    }
  }
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 5}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 5}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 5}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 5}]

# SCALE BAR
# The scale bar option is not drawn into a saved image, so a ruler of about a fifth of the area,
# inside its lower margin where no changed net runs, stands in for it.
foreach length {1 2 5 10 20 50 100 200 500} {
  if {$length <= ($x1 - $x0) / 5} {
    set bar $length
  }
}

# PICTURE
# Highlights and rulers need the GUI, which runs here without a window and closes after the images.
# Only the changed nets are drawn, in cyan, over the cell outlines. The cells on those nets are
# yellow, and the spares among them (SPARE_PREFIX) magenta. PICTURE_DIE_PNG, if set, gets the whole die.
gui::show {
  foreach name $nets {
    gui::highlight_net $name 2
    # Tie nets reach every idle spare of their cluster, which are left unmarked.
    if {[string match *_tie_* $name]} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [[$iterm getInst] getName]
      if {[string match $::env(SPARE_PREFIX)_* $inst]} {
        gui::highlight_inst $inst 3
      } else {
        gui::highlight_inst $inst 1
      }
    }
  }
  gui::add_ruler [expr {$x0 + 1}] [expr {$y0 + 1.5}] [expr {$x0 + 1 + $bar}] [expr {$y0 + 1.5}]
  add_label -position [list [expr {$x0 + 2 + $bar}] [expr {$y0 + 1.5}]] -anchor "left center" um
  set options {-display_option {Nets/* false} -display_option {Instances/Physical/Fill\ cell false}
    -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}}
  save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_PIXELS) {*}$options $::env(PICTURE_PNG)
  if {[info exists ::env(PICTURE_DIE_PNG)]} {
    save_image -width $::env(PICTURE_PIXELS) {*}$options $::env(PICTURE_DIE_PNG)
  }
} false
