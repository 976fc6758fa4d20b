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

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic behind it. Ports whose register
# also feeds logic inside, or whose input reaches gates, have none from synthesis or placement.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# The resets reach only the synchronizers' asynchronous pins, which buffer_ports passes over, and a
# repair buffer there may be taken out later. Each gets a buffer of its own that repair leaves alone.
foreach port {rst_n reg_rst_n} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
  set_dont_touch [get_cells ${port}_buffer*]
}
detailed_placement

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
# Each SRAM gets a buffer of its own at a tap on the tree net, below its own clock root, that passes
# nearest among those early enough. The buffer sits at the tap, so that the long wire to the SRAM loads
# the buffer and not the tree. A tap that leaves the SRAM less than SRAM_CLOCK_EARLY_PS ahead of the
# flops is taken back, and the next try looks one level further up. Latencies are those of the fast
# corner, where hold binds: the wire to the SRAM does not scale with the cells, so the SRAM runs about
# twice as far ahead at the slow corner. The early clock covers most of the hold at the SRAM inputs and
# lengthens the read stage, at the cost of setup on the paths into the SRAM.
proc subtree_taps {block root pin_x pin_y} {
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  set queue [list [$block findNet $root]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    set distance inf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
        # Only buffers are followed, so that a gated root stays gated.
        lappend queue [[$inst findITerm Y] getNet]
      }
      lassign [$iterm getAvgXY] found x y
      set gap [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {$driver ne ""} {
      set latency [clock_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast]
      if {$latency ne ""} {
        lappend taps [list $net $latency $distance $nearest]
      }
    }
  }
  return $taps
}

proc hang_sram {block name tap} {
  lassign $tap net latency distance location
  [[$block findInst $name] findITerm clk] connect $net
  set buffer [insert_buffer -load_pins [list $name/clk] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -location $location -buffer_name ${name}_clock -net_name ${name}_clock]
  estimate_parasitics -placement
  return [$block findInst [get_full_name $buffer]]
}

proc unhang_sram {block name buffer} {
  set clock_pin [[$block findInst $name] findITerm clk]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# All taps are measured before the first SRAM buffer goes in, so that no SRAM hangs on another's buffer.
set taps_of {}
dict for {name root} $sram_roots {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  dict set taps_of $name [subtree_taps $block $root $pin_x $pin_y]
}

set flop_latency [mean [lmap pin [register_clock_pins clk] {clock_latency $pin fast}]]
set goal [expr {$flop_latency - $::env(SRAM_CLOCK_EARLY_PS)}]
set window $::env(SRAM_CLOCK_WINDOW_PS)
dict for {name root} $sram_roots {
  set taps [dict get $taps_of $name]
  set limit [expr {$goal - $::env(SRAM_CLOCK_BUFFER_PS) + $window}]
  set best ""
  set best_reached inf
  set buffer ""
  for {set try 1} {$try <= $::env(SRAM_CLOCK_TRIES)} {incr try} {
    set ready {}
    foreach tap $taps {
      if {[lindex $tap 1] < $limit} {
        lappend ready $tap
      }
    }
    if {![llength $ready]} {
      if {$try > 1} {
        break
      }
      set ready [lrange [lsort -real -index 1 $taps] 0 0]
    }

    # The nearest tap of the latest level below the limit.
    set level [tcl::mathfunc::max {*}[lmap tap $ready {lindex $tap 1}]]
    set tap [lindex [lsort -real -index 2 [lmap tap $ready {
      expr {[lindex $tap 1] > $level - $window ? $tap : [continue]}
    }]] 0]
    if {$buffer ne ""} {
      unhang_sram $block $name $buffer
    }
    set buffer [hang_sram $block $name $tap]
    set reached [clock_latency [get_pins $name/clk] fast]
    puts [format "%-40s try %d from %-28s %6.1f ps to the flops" $name $try [[lindex $tap 0] getName] \
      [expr {$reached - $flop_latency}]]
    if {$reached < $best_reached} {
      set best $tap
      set best_reached $reached
    }
    if {$reached <= $goal + $window / 2.0} {
      break
    }
    set limit [lindex $tap 1]
  }
  if {$tap ne $best} {
    unhang_sram $block $name $buffer
    hang_sram $block $name $best
  }
}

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
