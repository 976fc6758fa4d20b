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
# The 1.2 GHz grade asks for more effort (SYNTH_EFFORT), because at normal effort the layout of its netlist
# missed the clock by up to 30 ps at global route, depending on the draw.
set effort [expr {[info exists env(SYNTH_EFFORT)] ? [list -effort $env(SYNTH_EFFORT)] : {}}]
synthesize -stages $out_dir/synth_stages {*}$effort

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/1_synth.v

# CELLS BY MODULE
# Modules kept across their borders come in variants (name__hash, name$1), and one variant can have several
# instances, so cells are counted by instance from the top down and summed under the module's own name.
set report [open $out_dir/synth_cells.txt]
set section ""
array set own {}
array set children {}
array set flavours {L 0 R 0 SL 0}
while {[gets $report line] >= 0} {
  if {[regexp {^=== (.+) ===} $line -> section]} {
    set children($section) {}
    continue
  }
  if {$section eq "design hierarchy"} {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
      incr flavours($flavour) $count
    }
  } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
    set own($section) $count
  } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)$} $line -> count child]} {
    lappend children($section) $child $count
  }
}
close $report

proc count_instances {section copies} {
  global own children instances cells
  set module [regsub {\$\d+$} [regsub {__[0-9a-f]+} $section {}] {}]
  set instances($module) [expr {[info exists instances($module)] ? $instances($module) + $copies : $copies}]
  set cells($module) [expr {([info exists cells($module)] ? $cells($module) : 0) + $copies * $own($section)}]
  foreach {child count} $children($section) {
    count_instances $child [expr {$copies * $count}]
  }
}
array set instances {}
array set cells {}
count_instances $env(TOP) 1

set standard [expr {$flavours(L) + $flavours(R) + $flavours(SL)}]
set summary [open $out_dir/synth_modules.txt w]
puts $summary [format "%-24s %9s %8s" module instances cells]
foreach module [lsort [array names cells]] {
  puts $summary [format "%-24s %9d %8d" $module $instances($module) $cells($module)]
}
set all 0
foreach module [array names cells] {
  incr all $cells($module)
}
puts $summary [format "%-24s %18d" total $all]
puts $summary ""
foreach flavour {L R SL} {
  puts $summary [format "%-24s %18d %5.1f%%" "standard cells $flavour" $flavours($flavour) [expr {100.0 * $flavours($flavour) / max($standard, 1)}]]
}
close $summary
