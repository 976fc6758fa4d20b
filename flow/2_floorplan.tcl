# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# OUTLINE
source $::env(REV_DIR)/floorplan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# KEEP-OUT
# Cells are barred from the corner, and M1 to M7 are closed from the core edge out to the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout_area {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set die [$block getDieArea]
set keepout [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_x0 $keepout_y0 [$die xMax] [$die yMax]
}

# Takes a box out of the rows. A row that only touches the box is cut too, because its rail
# would reach 9 nm into it.
proc cut_rows_at {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] < $y0 || [$bbox yMin] > $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set west_sites [expr {($x0 - [$bbox xMin]) / $step}]
    set east_x [expr {[$bbox xMin] + (($x1 - [$bbox xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$bbox xMax] - $east_x) / $step}]
    foreach {suffix origin sites} [list west [$bbox xMin] $west_sites east $east_x $east_sites] {
      if {$sites > 0} {
        odb::dbRow_create $block "[$row getName]_$suffix" $site $origin [$bbox yMin] [$row getOrient] HORIZONTAL \
          $sites $step
      }
    }
    odb::dbRow_destroy $row
  }
}

# Rows stop two sites short of the keep-out, so that rail ends keep their end-of-line distance
# from the obstruction.
set row_stop [expr {$keepout_x0 - 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
cut_rows_at $block $row_stop $keepout_y0 $keepout_x1 $keepout_y1

# MACROS
source $::env(FLOW_DIR)/macros.tcl

# ROWS AND TAPS
set halo $::env(FP_MACRO_HALO_UM)
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
source $::env(REV_DIR)/pins.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# MACRO CHECK
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % round(0.048 * $dbu) != 0} {
    error "macro $name is off the site grid or its pins are off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not in one piece"
  }
}

# LAYOUT RULE CHECK
set drc_report $::env(REV_DIR)/2_floorplan.drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers > 0} {
  error "$markers layout rule markers on the floorplan (see $drc_report)"
}

write_db $::env(REV_DIR)/2_floorplan.odb
write_def $::env(REV_DIR)/2_floorplan.def
