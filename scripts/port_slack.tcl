set corner $::env(SLACK_CORNER)
read_lef $::env(TECH_LEF)

# FLAT BLOCK OR MODEL
if {$::env(SLACK_VIEW) eq "flat"} {
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] {
    read_liberty $lib
  }
  read_verilog $::env(REV_DIR)/11_final.v
  link_design tce
  read_spef $::env(REV_DIR)/11_final_$corner.spef

  # PARASITICS CHECK
  # Outputs left open by synthesis have no wire and no parasitics. Any other driver without them stops the run.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  puts $text
  if {![regexp {Found 0 partially unannotated drivers} $text]} {
    error "partly annotated nets"
  }
  set open 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} {
      error "$name drives [llength $loads] loads without parasitics"
    }
    incr open
  }
  puts "open outputs without parasitics: $open"
} else {
  read_lef $::env(REV_DIR)/11_final.lef
  read_liberty $::env(SLACK_MODEL)
  read_verilog $::env(SLACK_WRAPPER)
  link_design tce_model
}

read_sdc $::env(SLACK_SDC)

# PORT SLACK
# Worst setup and hold slack of all paths through each port, rise and fall.
set in [open $::env(SLACK_PORTS)]
set names [split [string trim [read $in]] "\n"]
close $in
set out [open $::env(SLACK_OUT) w]
foreach name $names {
  set port [get_ports $name]
  puts $out [format "%s %s %s %s" $name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
