# Slack of the paths that a metal fix touches: into the registers named by FIX_REGISTERS (the cone of
# the fix), and through every net listed in FIX_NETS, at both corners of the functional mode.
read_db $::env(FIX_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(FIX_SPEF)
}
set_mode func
set out [open $::env(FIX_REPORT) w]

# REGISTERS OF THE FIX
set pins [get_pins $::env(FIX_REGISTERS)]
if {[llength $pins] == 0} {
  error "no pin matches $::env(FIX_REGISTERS)"
}
puts $out [format "%-56s %-6s %9s %9s" "register input" scene "setup ps" "hold ps"]
foreach pin $pins {
  foreach scene [get_scenes -modes func] {
    set name [get_name $scene]
    set setup [lindex [find_timing_paths -to $pin -scenes $name -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $pin -scenes $name -path_delay min] 0]
    puts $out [format "%-56s %-6s %9.1f %9.1f" [get_full_name $pin] $name \
      [get_property $setup slack] [get_property $hold slack]]
  }
}

# PATHS THROUGH THE CHANGED NETS
if {[info exists ::env(FIX_NETS)] && $::env(FIX_NETS) ne ""} {
  set file [open $::env(FIX_NETS)]
  set names [lmap line [split [read $file] "\n"] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
  close $file
  puts $out ""
  puts $out [format "%-48s %-6s %9s %9s" "net" scene "setup ps" "hold ps"]
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "net $name not found"
    }
    foreach scene [get_scenes -modes func] {
      set scene_name [get_name $scene]
      set setup [lindex [find_timing_paths -through $net -scenes $scene_name -path_delay max] 0]
      set hold [lindex [find_timing_paths -through $net -scenes $scene_name -path_delay min] 0]
      puts $out [format "%-48s %-6s %9s %9s" $name $scene_name \
        [expr {$setup eq "" ? "untimed" : [format %.1f [get_property $setup slack]]}] \
        [expr {$hold eq "" ? "untimed" : [format %.1f [get_property $hold slack]]}]]
    }
  }
}

# WORST PATHS
puts $out ""
foreach scene [get_scenes -modes func] {
  with_output_to_variable text {
    report_checks -to $pins -scenes [get_name $scene] -path_delay max -fields {fanout cap} -digits 1
  }
  puts $out $text
}
close $out
