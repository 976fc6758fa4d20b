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

# Rows under the keep-out, and the row just below it whose top rail would reach 9 nm into it,
# are cut back to its west edge.
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMax] >= $keepout_y0 && [$bbox xMax] > $keepout_x0} {
    set site [$row getSite]
    set sites [expr {($keepout_x0 - [$bbox xMin]) / [$site getWidth]}]
    odb::dbRow_create $block "[$row getName]_west" $site [$bbox xMin] [$bbox yMin] [$row getOrient] HORIZONTAL \
      $sites [$site getWidth]
    odb::dbRow_destroy $row
  }
}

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

write_db $::env(REV_DIR)/2_floorplan.odb
write_def $::env(REV_DIR)/2_floorplan.def
