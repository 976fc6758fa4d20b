set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]

# Macro y must sit on both the row grid (0.27 um) and the M4 track grid (0.048 um), so that the
# macro pins, 0.060 um above a multiple of 0.048, land on tracks: 2.16 um is the common step.
set y_step 2.16

# Back-to-back macros keep two sites apart: their M4 supply stripes stop 0.048 um short of the
# edge, and wide metal and the obstructions on M1 to M4 need 0.072 um of spacing.
set pair_gap [expr {2 * $site_width}]

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "macro $name not found"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc put_macro {name x y orientation} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# REORDER BUFFER PAIR
# North edge, east of the centre, read-channel side east, leaving a channel to the keep-out.
lassign [macro_size [find_macro u_rob0]] rob_width rob_height
set rob_east [expr {$core_x1 - $::env(FP_KEEPOUT_UM) - $::env(FP_ROB_KEEPOUT_CHANNEL_UM)}]
set rob1_x [snap_down [expr {$rob_east - $rob_width}] $core_x0 $site_width]
set rob0_x [snap_down [expr {$rob1_x - $pair_gap - $rob_width}] $core_x0 $site_width]
set rob_y [snap_down [expr {$core_y1 - $rob_height}] 0 $y_step]
put_macro u_rob0 $rob0_x $rob_y R0
put_macro u_rob1 $rob1_x $rob_y MY

# HEADER LINE PAIR
# North edge near the west end, beside the expand command pins.
lassign [macro_size [find_macro u_hdr_line0]] line_width line_height
set line0_x [snap_down [expr {$core_x0 + $::env(FP_LINE_WEST_CHANNEL_UM)}] $core_x0 $site_width]
set line1_x [snap_down [expr {$line0_x + $line_width + $pair_gap + $site_width}] $core_x0 $site_width]
set line_y [snap_down [expr {$core_y1 - $line_height}] 0 $y_step]
put_macro u_hdr_line0 $line0_x $line_y R0
put_macro u_hdr_line1 $line1_x $line_y MY

# HEADER TAGS
# A column against the north edge east of the line pair, pins facing the line pair across the
# channel that holds the lookup logic.
lassign [macro_size [find_macro u_hdr_tag0]] tag_width tag_height
set tag_x [snap_down [expr {$line1_x + $line_width + $::env(FP_TAG_CHANNEL_UM)}] $core_x0 $site_width]
set tag_y $core_y1
foreach tag {u_hdr_tag0 u_hdr_tag1 u_hdr_tag2 u_hdr_tag3} {
  set tag_y [snap_down [expr {$tag_y - $tag_height}] 0 $y_step]
  put_macro $tag $tag_x $tag_y R0
}

# STAGING PAIR
# Southeast corner, funnel side west, write-channel side east.
lassign [macro_size [find_macro u_wr_stage0]] stage_width stage_height
set stage_east [expr {$core_x1 - $::env(FP_STAGE_EAST_CHANNEL_UM)}]
set stage1_x [snap_down [expr {$stage_east - $stage_width}] $core_x0 $site_width]
set stage0_x [snap_down [expr {$stage1_x - $pair_gap - $stage_width}] $core_x0 $site_width]
put_macro u_wr_stage0 $stage0_x $core_y0 R0
put_macro u_wr_stage1 $stage1_x $core_y0 MY

# CHANNEL BETWEEN THE REORDER BUFFER AND STAGING PAIRS
# No macro pin faces this gap, so it is kept for wires that pass through and given no cells.
set gap_x0 [expr {max($rob0_x, $stage0_x)}]
set gap_x1 [expr {min($rob1_x + $rob_width, $stage1_x + $stage_width)}]
set gap_y0 [expr {$core_y0 + $stage_height}]
if {$gap_x1 > $gap_x0 && $rob_y > $gap_y0} {
  set gap [lmap value [list $gap_x0 $gap_y0 $gap_x1 $rob_y] {expr {round($value * $dbu)}}]
  odb::dbBlockage_create $block {*}$gap
  cut_rows_at $block {*}$gap
}

# REPORT
set rob_gap [expr {$rob_y - $core_y0 - $stage_height}]
puts [format "reorder buffer to staging pair: %.2f um, reorder buffer to keep-out: %.2f um" \
  $rob_gap [expr {$core_x1 - $::env(FP_KEEPOUT_UM) - $rob1_x - $rob_width}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    puts [format "%-24s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
      [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
  }
}
