read_db $::env(REV_DIR)/4_gplace.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

proc center {inst} {
  set bbox [$inst getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Removes a net left without loads, and the buffers and tie cells that fed only that net.
proc remove_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# SCAN FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set total [llength [concat {*}[dict values $domains]]]

# CHAINS PER DOMAIN
# Smaller domains get their share of the chains by flop count, at least one, and the largest
# takes the rest.
set sizes [lsort -integer -index 0 [lmap domain [dict keys $domains] {list [llength [dict get $domains $domain]] $domain}]]
set chains_left $::env(SCAN_CHAINS)
set domain_chains {}
foreach size [lrange $sizes 0 end-1] {
  lassign $size count domain
  set share [expr {max(1, round($::env(SCAN_CHAINS) * $count / double($total)))}]
  dict set domain_chains $domain $share
  incr chains_left -$share
}
dict set domain_chains [lindex $sizes end 1] $chains_left

# ORDER BY LOCATION
# Each domain is cut into horizontal strips of equal flop count, one chain a strip, and each
# strip is walked east and west in turn along bands a few rows high.
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]
set chain_index 0
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set placed [lsort -integer -index 1 [lmap flop [dict get $domains $domain] {list $flop {*}[center $flop]}]]
  set placed [lsort -integer -index 2 $placed]
  set count [dict get $domain_chains $domain]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $placed] / $count}]
    set last [expr {($strip + 1) * [llength $placed] / $count - 1}]
    set walk {}
    foreach item [lrange $placed $first $last] {
      lassign $item flop x y
      set row [expr {$y / $band}]
      lappend walk [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    }
    set walk [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {lindex $item 0}]
    lappend chains [list $chain_index $domain $walk]
    incr chain_index
  }
}

# STITCH
foreach chain $chains {
  lassign $chain index domain flops
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set last [lindex $flops end]
  if {[regexp {(^|[./])u_[^./]*sync} [$last getName]]} {
    error "chain $index ends on synchronizer [$last getName]"
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }
  puts [format "chain %2d  %-8s %5d flops" $index $domain [llength $flops]]
}

# SCAN ENABLE TREE
# Scan enable is a constant in both modes, so timing repair leaves its net alone. A buffer
# tree is built here by location: leaf buffers of at most SCAN_EN_LEAF_LOADS loads each,
# then levels of at most SCAN_EN_FANOUT until the port drives no more than that.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [center [$load getInst]] 0}]
  set ys [lmap load $loads {lindex [center [$load getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [center [$a getInst]] $axis] - [lindex [center [$b getInst]] $axis]}}} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

set scan_en [port_net $block scan_en]
unset_dont_touch [get_nets scan_en]
set buffer_master [$db findMaster $::env(SCAN_EN_BUFFER)]
set limit $::env(SCAN_EN_LEAF_LOADS)
set level 0
set buffers 0
while {1} {
  set loads [lmap iterm [$scan_en getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $::env(SCAN_EN_FANOUT) && $level > 0} {
    break
  }
  foreach group [split_loads $loads $limit] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [center [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    # The net gets a name of its own, because a netlist can't hold a net and a cell of one name.
    set name "scan_en_l${level}_$buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_y"]
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  set limit $::env(SCAN_EN_FANOUT)
  incr level
}
global_connect
puts "scan enable tree: $buffers buffers in $level levels"

write_db $::env(REV_DIR)/5_stitch.odb
write_def $::env(REV_DIR)/5_stitch.def
