set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set failures {}

# ROUTED BLOCK
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(REV_DIR)/11_final.v
link_design $::env(TOP)
read_spef $::env(REV_DIR)/11_final_$corner.spef

# CONSTRAINTS
# Messages are caught so that a port name that matches nothing fails the check instead of leaving a warning.
if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
  lappend failures "read_sdc stopped: $error"
} elseif {[regexp -nocase {warning|error} $messages]} {
  lappend failures "read_sdc gave messages:\n[string trimright $messages]"
}
set_propagated_clock [all_clocks]

# PORT DELAYS
# The constraints as the router holds them, one port a line.
set written $::env(HANDOFF_WRITTEN)
write_sdc -no_timestamp $written
set delays {}
set exempt {}
set file [open $written]
set statement ""
while {[gets $file line] >= 0} {
  if {[string index $line end] eq "\\"} {
    append statement [string range $line 0 end-1] " "
    continue
  }
  set statement "$statement$line"
  set command [lindex [split $statement] 0]
  set objects $statement
  if {$command eq "set_max_delay"} {
    regexp {\-from (.*?)(-to |-through |$)} $statement -> objects
  }
  foreach {-> ports} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $objects] {
    foreach port $ports {
      switch -regexp -matchvar bound -- $statement {
        {^set_(input|output)_delay .*-(min|max) } {
          dict set delays $port [lindex $bound 2] 1
        }
        {^set_(input|output)_delay } {
          dict set delays $port min 1
          dict set delays $port max 1
        }
        {^set_case_analysis } {
          dict set exempt $port "held by case analysis"
        }
        {^set_max_delay .*-from } {
          dict set exempt $port "bounded by set_max_delay"
        }
      }
    }
  }
  set statement ""
}
close $file

set counted 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $delays $name max] && [dict exists $delays $name min]} {
    incr counted
  } elseif {[dict exists $exempt $name] && ![dict exists $delays $name]} {
    puts "$name: no port delay, [dict get $exempt $name]"
  } else {
    lappend failures "$name has no input or output delay for both -max and -min"
  }
}
puts "$counted ports with -max and -min delays"

# SLACK
# The flow's own figures come from the same scene of its final report.
set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set flow_setup ""
set flow_hold ""
set report [open $::env(REV_DIR)/reports/11_final_timing.txt]
while {[gets $report line] >= 0} {
  regexp "^final\\s+$scene\\s+setup\\s+(\\S+) ps .* hold\\s+(\\S+) ps" $line -> flow_setup flow_hold
}
close $report
if {$flow_setup eq ""} {
  lappend failures "the flow's timing report has no row for scene $scene"
}
puts [format "slack %-5s %-4s hand-off SDC: setup %7.1f ps, hold %6.1f ps   flow (%s): setup %7s ps, hold %6s ps" \
  $mode $corner [worst_slack -max] [worst_slack -min] $scene $flow_setup $flow_hold]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "hand-off SDC $sdc fails its check"
}
puts "hand-off SDC $sdc: pass"
