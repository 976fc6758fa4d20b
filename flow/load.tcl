# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINT CHECKS
# Constraints that name nothing and endpoints that nothing times stop the flow.
proc read_constraints {sdc log} {
  sta::redirect_file_begin $log
  read_sdc $sdc
  sta::redirect_file_end
  set file [open $log]
  set messages [read $file]
  close $file
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraint matches nothing: $line"
  }
}

proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    error "[lindex $lines 0] (see $report)"
  }
}
