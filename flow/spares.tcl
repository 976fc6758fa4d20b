# SPARE CELLS
# Clusters of spare cells on a regular grid over the free core, put in after global placement so
# that legalization, the clock tree and every later stage see them. The grid is uniform: its
# points lie at the centres of equal steps of about SPARE_PITCH_UM across the core, and a point
# whose cluster box would touch a macro's halo or the keep-out gets no cluster. Inputs are tied
# to the cluster's own tie cells, outputs stay open, and every cell but the flop is dont_touch.
# The flop's clock pin is tied to the core clock and the flop is left free, so that the tree
# builder takes it as a sink: a flop that an ECO uses is then clocked already. Its data input is
# tied, and it is on no scan chain.
read_db $::env(REV_DIR)/5_stitch.odb
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]

# GRID
# The core is cut into equal steps of about SPARE_PITCH_UM. Each grid cell gets one cluster, at the
# point nearest its centre where the cluster's box lies in the core and clear of every macro halo and
# the keep-out; a grid cell with no such point gets none. So channels between macros keep their
# clusters, and no place is chosen for any one fault.
set core [$block getCoreArea]
set pitch [expr {double($::env(SPARE_PITCH_UM)) * $dbu}]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / $pitch))}]
set rows [expr {max(1, round(([$core yMax] - [$core yMin]) / $pitch))}]
set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set half [expr {round($::env(SPARE_BOX_UM) * $dbu / 2)}]
set raster [expr {round($::env(SPARE_RASTER_UM) * $dbu)}]

# BLOCKED AREAS
# Macros with their halos, and the keep-out's placement blockage.
set halo [expr {round($::env(FP_MACRO_HALO_UM) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend blocked [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
      [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  lappend blocked [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

proc touches {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# CELLS
# SPARE_CELLS holds NAME:CELL pairs, the cell without its threshold suffix. NAND2 and AO22 inputs
# go to the tie-high cell, all others to the tie-low cell; the tie cells themselves are hi and lo.
set masters {}
foreach pair $::env(SPARE_CELLS) {
  lassign [split $pair :] name cell
  set master [$db findMaster "${cell}_ASAP7_75t_$::env(SPARE_VT)"]
  if {$master eq "NULL"} {
    error "spare cell ${cell}_ASAP7_75t_$::env(SPARE_VT) not found"
  }
  lappend masters $name $master
}
foreach needed {lo hi} {
  if {![dict exists $masters $needed]} {
    error "SPARE_CELLS has no $needed tie cell"
  }
}

# Offsets from a grid cell's centre on the raster, nearest first.
set offsets {}
set reach_x [expr {int($step_x / 2 / $raster)}]
set reach_y [expr {int($step_y / 2 / $raster)}]
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    lappend offsets [list [expr {$i * $i + $j * $j}] $i $j]
  }
}
set offsets [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $offsets]]]

proc cluster_point {cx cy} {
  upvar core core half half raster raster blocked blocked offsets offsets
  foreach offset $offsets {
    lassign $offset - i j
    set x [expr {round($cx + $i * $raster)}]
    set y [expr {round($cy + $j * $raster)}]
    if {$x - $half < [$core xMin] || $x + $half > [$core xMax] || $y - $half < [$core yMin] || $y + $half > [$core yMax]} {
      continue
    }
    if {![touches [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $blocked]} {
      return [list $x $y]
    }
  }
  return {}
}

# FIXED SLOTS
# With SPARE_FIXED the cells go on legal sites, six rows of three abutting cells centred on the point,
# and all but the flop are fixed, so that legalization moves the logic around them. Left to the
# legalizer, a cell can be pushed out of its box where the logic is dense.
set fixed_slots [expr {[info exists ::env(SPARE_FIXED)] && $::env(SPARE_FIXED)}]
set row_segments {}
foreach row [$block getRows] {
  set bbox [$row getBBox]
  dict lappend row_segments [$bbox yMin] [list [$bbox xMin] [$bbox xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

# Fixed cells already in the rows, the tap cells, which a slot must not overlap.
set row_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    dict lappend row_taken [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
  }
}

proc slot_row {y offset} {
  upvar row_ys row_ys
  set index [lsearch -integer -bisect $row_ys $y]
  set index [expr {max(0, $index) + $offset}]
  if {$index < 0 || $index >= [llength $row_ys]} {
    error "no row $offset away from y $y"
  }
  return [lindex $row_ys $index]
}

# The slot nearest x0 on the site grid, within a row segment and clear of the fixed cells, within 20
# sites either way.
proc slot_segment {row_y x0 x1} {
  upvar row_segments row_segments row_taken row_taken
  set taken [expr {[dict exists $row_taken $row_y] ? [dict get $row_taken $row_y] : {}}]
  foreach segment [dict get $row_segments $row_y] {
    lassign $segment xmin xmax orient site
    set nearest [expr {$xmin + round(double($x0 - $xmin) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15
                  16 -16 17 -17 18 -18 19 -19 20 -20} {
      set start [expr {$nearest + $step * $site}]
      set end [expr {$start + ($x1 - $x0)}]
      if {$start < $xmin || $end > $xmax} {
        continue
      }
      set clear 1
      foreach box $taken {
        lassign $box bx0 bx1
        if {$start < $bx1 && $bx0 < $end} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $start $orient]
      }
    }
  }
  error "no free slot at y $row_y for x $x0 to $x1"
}

set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock port $::env(SPARE_CLOCK) has no net"
}
set clock_net [$clock_port getNet]

set clusters 0
set spare_cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point [cluster_point [expr {[$core xMin] + ($column + 0.5) * $step_x}] [expr {[$core yMin] + ($row + 0.5) * $step_y}]]
    if {$point eq ""} {
      continue
    }
    lassign $point x y
    set prefix [format "%s_x%02dy%02d" $::env(SPARE_PREFIX) $column $row]
    set ties {}
    foreach tie {lo hi} {
      set inst [odb::dbInst_create $block [dict get $masters $tie] ${prefix}_$tie]
      set net [odb::dbNet_create $block ${prefix}_tie_$tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $tie $net
    }
    # Cells in three columns of six rows around the point, for the legalizer to spread.
    set offset 0
    set cluster_insts {}
    foreach {name master} $masters {
      if {$name in {lo hi}} {
        set inst [$block findInst ${prefix}_$name]
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set tie [expr {[string match {NAND2*} [$master getName]] || [string match {AO22*} [$master getName]] ? "hi" : "lo"}]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      set dx [expr {($offset % 3) * round(1.3 * $dbu) - round(1.9 * $dbu)}]
      set dy [expr {($offset / 3) * round(0.27 * $dbu) - round(0.81 * $dbu)}]
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus PLACED
      if {![string match {DFF*} [$master getName]]} {
        $inst setDoNotTouch 1
      }
      lappend cluster_insts $inst
      incr offset
      incr spare_cells
    }
    if {$fixed_slots} {
      for {set first 0} {$first < [llength $cluster_insts]} {incr first 3} {
        set group [lrange $cluster_insts $first [expr {$first + 2}]]
        set width 0
        foreach inst $group {
          incr width [[$inst getMaster] getWidth]
        }
        set row_y [slot_row $y [expr {$first / 3 - 3}]]
        lassign [slot_segment $row_y [expr {$x - $width / 2}] [expr {$x - $width / 2 + $width}]] left orient
        foreach inst $group {
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus [expr {[string match {DFF*} [[$inst getMaster] getName]] ? "PLACED" : "FIRM"}]
          incr left [[$inst getMaster] getWidth]
        }
      }
    }
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}
global_connect

puts "core [expr {([$core xMax] - [$core xMin]) / $um}] x [expr {([$core yMax] - [$core yMin]) / $um}] um"
puts "spare grid: $columns x $rows points, steps [format %.3f [expr {$step_x / $um}]] x [format %.3f [expr {$step_y / $um}]] um"
puts "spare clusters: $clusters, spare cells: $spare_cells"

write_db $::env(REV_DIR)/5_spares.odb
write_def $::env(REV_DIR)/5_spares.def
