set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

# LIBRARIES
# The list starts with LVT, whose units every later library and the constraints follow, and ends with the fakeram views.
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, flops and latches stay LVT, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DH*_ASAP7_75t_R DH*_ASAP7_75t_SL DL*_ASAP7_75t_R DL*_ASAP7_75t_SL}

# SETTINGS
set_thread_count $env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_rtl -top $env(TOP) {*}$rtl_files
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out_dir/synth_stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/1_synth.v

# CELLS BY MODULE
set report [open $out_dir/synth_cells.txt]
set module ""
array set cells {}
array set copies {}
array set flavours {L 0 R 0 SL 0}
while {[gets $report line] >= 0} {
  if {[regexp {^=== (.+) ===} $line -> name]} {
    regsub {(__[0-9a-f]+|\$.*| hierarchy)$} $name {} module
    incr copies($module)
    continue
  }
  if {$module eq "design"} {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
      incr flavours($flavour) $count
    }
    continue
  }
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
    set cells($module) [expr {[info exists cells($module)] ? $cells($module) + $count : $count}]
  }
}
close $report
set total [expr {$flavours(L) + $flavours(R) + $flavours(SL)}]
set summary [open $out_dir/synth_modules.txt w]
puts $summary [format "%-24s %6s %8s" module copies cells]
unset copies(design)
foreach module [lsort [array names cells]] {
  puts $summary [format "%-24s %6d %8d" $module $copies($module) $cells($module)]
}
puts $summary [format "%-24s %15d" total $total]
puts $summary ""
foreach flavour {L R SL} {
  puts $summary [format "%-24s %15d %5.1f%%" "cells of Vt $flavour" $flavours($flavour) [expr {100.0 * $flavours($flavour) / max($total, 1)}]]
}
close $summary
