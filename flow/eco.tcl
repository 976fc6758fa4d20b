read_db $::env(REV_DIR)/9_drt.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $::env(REV_DIR)/reports
file delete $reports/10_eco_timing.txt

# PARASITICS
load_extraction $::env(REV_DIR)/10_eco_before.spef
report_slacks $reports/10_eco_timing.txt routed

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap scene [get_scenes] {worst_slack $side -scene [get_name $scene]}]]
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

set setup_miss [expr {[worst -max] < $::env(ECO_SETUP_MARGIN_PS)}]
set hold_miss [expr {[worst -min] < $::env(ECO_HOLD_MARGIN_PS)}]
set changed {}
if {$setup_miss || $hold_miss} {
  set before [cell_states $block]
  global_route -start_incremental

  # REPAIR
  if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS)
  }
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

  # LEGALIZE NEW AND RESIZED CELLS
  # Unchanged cells are locked, so that legalization moves only what the repair touched.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # REROUTE
  # Every net on a cell that is new, resized or moved loses its wires and is routed again.
  set nets {}
  dict for {name state} [cell_states $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    lappend changed $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
  check_antennas
}

set summary [open $reports/10_eco_timing.txt a]
puts $summary "changed cells: [llength $changed]"
close $summary

write_db $::env(REV_DIR)/10_eco.odb
write_def $::env(REV_DIR)/10_eco.def

# TIMING AFTER
if {[llength $changed]} {
  load_extraction $::env(REV_DIR)/10_eco.spef
  report_slacks $reports/10_eco_timing.txt repaired
  report_clock_trees $reports/10_eco_clock.txt
}
