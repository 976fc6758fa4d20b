read_db $::env(SURVEY_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built [expr {$::env(SURVEY_PARASITICS) ne "placement"}]
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl

# PARASITICS
# A placed layout is timed with placement estimates and ideal clocks, a routed one with its extraction.
if {$::env(SURVEY_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(SURVEY_PARASITICS)
  }
  source $::env(FLOW_DIR)/modes.tcl
}

# PATH KINDS
set macro_cells [get_cells * -filter "ref_name =~ fakeram*"]
set gate_cells [get_cells * -filter "ref_name =~ ICG*"]
foreach cell [concat $macro_cells $gate_cells] {
  dict set special [get_full_name $cell] [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "gate"}]
}

proc pin_kind {pin side} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::special $cell]} {
    return [dict get $::special $cell]
  }
  return reg
}

# FAILING ENDPOINTS
# One row for each endpoint under zero slack in the functional mode, its worst path only.
set table [open $::env(SURVEY_TSV) w]
foreach {side check scene} {max setup slow min hold fast} {
  set found [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000000 \
               -endpoint_path_count 1 -sort_by_slack]
  foreach path $found {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $table [join [list $check [format %.1f [get_property $path slack]] [pin_kind $start start] [pin_kind $end end] \
      [get_full_name $start] [get_full_name $end]] \t]
  }
  report_checks -path_delay $side -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 3 > $::env(SURVEY_TSV).$check.rpt
}
close $table
report_slacks $::env(SURVEY_TSV).slacks survey
