read_db $::env(REV_DIR)/6_place.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REV_DIR)/reports
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops.
# Their clock pins come off here and go back on the register tree once it stands.
set sram_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# TREES
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, tapped from the tree net below its own clock root that runs early
# by about SRAM_CLOCK_EARLY_PS and passes nearest. The buffer sits at the tap, so that the long wire to
# the SRAM loads the buffer and not the tree. The early clock covers most of the hold at the SRAM inputs
# and lengthens the read stage, at the cost of setup on the short paths into the SRAM.
set flop_latency [mean [lmap pin [register_clock_pins clk] {clock_latency $pin slow}]]
set target [expr {$flop_latency - $::env(SRAM_CLOCK_EARLY_PS) - $::env(SRAM_CLOCK_BUFFER_PS)}]
set window $::env(SRAM_CLOCK_WINDOW_PS)
dict for {name root} $sram_roots {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Nets of the subtree, through buffers only, so that a gated root stays gated.
  set best [$block findNet $root]
  set best_cost inf
  set tap [list $pin_x $pin_y]
  set queue [list $best]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    set distance inf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
      lassign [$iterm getAvgXY] found x y
      set gap [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest [list $x $y]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set latency [clock_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    if {$latency eq ""} {
      continue
    }
    set miss [expr {abs($latency - $target)}]
    set cost [expr {$miss <= $window ? $distance : 1e6 + $miss}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set tap $nearest
    }
  }
  $clock_pin connect $best
  insert_buffer -load_pins [list $name/clk] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -location [lmap value $tap {expr {$value / double($dbu)}}] -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "%-24s from %s" $name [$best getName]]
}
estimate_parasitics -placement

# REGISTER CLOCK ALIGNMENT
# reg_clk has a shallow tree of its own. Buffers between its port and its root delay it until the
# registers on crossing paths see both clocks together at the slow corner.
set pairs [concat [crossing_pairs reg_clk clk slow] [lmap pair [crossing_pairs clk reg_clk slow] {lreverse $pair}]]
set register_side [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
set core_side [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
set port_net [[$block findBTerm reg_clk] getNet]
set root_load [lindex [$port_net getITerms] 0]
lassign [[$root_load getInst] getLocation] root_x root_y
set step 0
while {[llength $pairs]} {
  set core_latency [mean [lmap pin $core_side {clock_latency $pin slow}]]
  set register_latency [mean [lmap pin $register_side {clock_latency $pin slow}]]
  set offset [expr {$core_latency - $register_latency}]
  puts [format "reg_clk alignment: clk %.1f ps, reg_clk %.1f ps at the crossing registers" $core_latency $register_latency]
  if {$offset < $::env(REG_CLK_ALIGN_PS) || $step >= 40} {
    break
  }
  incr step
  insert_buffer -net [$port_net getName] -buffer_cell $::env(REG_CLK_DELAY_BUFFER) \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name reg_clk_delay_$step -net_name reg_clk_delay_$step
  estimate_parasitics -placement
}
detailed_placement

# BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
file delete $reports/7_cts_timing.txt
report_slacks $reports/7_cts_timing.txt tree

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

# The platform bars the delay cells with the other sub-unit sizes. Hold repair takes them back, which
# needs about half as many cells as with plain buffers. They are barred again for setup repair.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_slacks $reports/7_cts_timing.txt repaired
set summary [open $reports/7_cts_timing.txt a]
puts $summary "hold repair cells: $hold_cells"
close $summary
report_clock_trees $reports/7_cts_clock.txt

write_db $::env(REV_DIR)/7_cts.odb
write_def $::env(REV_DIR)/7_cts.def
