set run $::env(SIGNOFF_RUN)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)

# LIBRARIES
# The run folder keeps the sequential libraries that sign-off timed with, and they are read in place of the kit's.
foreach lib [string map [list _SS_ _${corner}_] $::env(SLOW_LIBS)] {
  set kept $run/liberty$lib
  read_liberty [expr {[file exists $kept] ? $kept : $lib}]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# ROUTED NETLIST
read_verilog $run/layout/final.v
link_design $::env(TOP)

# CONSTRAINTS AND PARASITICS
# The effective constraints were written in ns and fF, while the kit's libraries count in ps.
set_cmd_units -time ns -capacitance fF
read_sdc $run/timing/$mode/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $run/parasitics/$corner.spef

# PATH KINDS
set macro_cells [get_cells * -filter "ref_name =~ fakeram*"]
set gate_cells [get_cells * -filter "ref_name =~ ICG*"]
foreach cell [concat $macro_cells $gate_cells] {
  dict set not_flops [get_full_name $cell] 1
}

proc flop_pins {pins} {
  lmap pin $pins {
    if {[dict exists $::not_flops [get_full_name [get_cells -of_objects $pin]]]} continue
    set pin
  }
}

proc pins_named {cells name} {
  lmap pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] ne $name} continue
    set pin
  }
}

set flop_clocks [flop_pins [all_registers -edge_triggered -clock_pins]]
# Reset pins are left out, because their recovery and removal checks are a kind of their own.
set flop_data [lmap pin [flop_pins [all_registers -edge_triggered -data_pins]] {
  if {[get_property $pin lib_pin_name] in {RESETN SETN}} continue
  set pin
}]
set macro_clocks [pins_named $macro_cells clk]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set gate_enables [pins_named $gate_cells ENA]

set kinds [list \
  worst {} \
  reg_to_reg [list -from $flop_clocks -to $flop_data] \
  input_to_reg [list -from [all_inputs -no_clocks] -to $flop_data] \
  reg_to_output [list -from $flop_clocks -to [all_outputs]] \
  from_sram [list -from $macro_clocks] \
  to_sram [list -to $macro_inputs] \
  gate_enable [list -to $gate_enables]]

# REPORTS
set base $::env(PATHS_DIR)/${mode}_$corner
set table [open $base.tsv w]
file delete $base.rpt
foreach {side check} {max setup min hold} {
  foreach {kind filter} $kinds {
    set found [find_timing_paths -path_delay $side -sort_by_slack {*}$filter]
    if {[llength $found] == 0} {
      puts $table [join [list $check $kind none] \t]
      continue
    }
    set path [lindex $found 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $table [join [list $check $kind [format %.6f [get_property $path slack]] \
      [get_full_name $start] [get_full_name $end]] \t]
    set out [open $base.rpt a]
    puts $out "$check $kind"
    close $out
    set from [expr {[string first / [get_full_name $start]] < 0 ? $start : [get_cells -of_objects $start]}]
    report_checks -path_delay $side -from $from -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
      >> $base.rpt
  }
}
close $table
