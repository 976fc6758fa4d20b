# CLOCK LATENCY
# Midway between early and late arrival of the rising edge, as the port budgets count it.
proc clock_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Flop clock pins only: SRAMs (clk) and clock gates are no sinks of the register tree.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]
        && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Ports and SRAMs have no flop clock pin and give an empty result.
proc clock_pin_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  return [get_pins -quiet [string range $name 0 [string last / $name]]CLK]
}

# CROSSING PATHS
# Pairs of launch and capture clock pins, at most a few paths to each capturing register.
proc crossing_pairs {from to scene} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes $scene \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$launch ne "" && $capture ne ""} {
      lappend pairs [list $launch $capture]
    }
  }
  return $pairs
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REPORT
proc report_clock_trees {file} {
  set out [open $file w]
  set scenes [lmap scene [get_scenes -modes func] {get_name $scene}]

  puts $out [format "%-10s %-6s %7s %9s %9s %9s %7s" clock scene sinks "min ps" "max ps" "mean ps" "skew"]
  foreach clock {clk reg_clk} {
    set pins [register_clock_pins $clock]
    foreach scene $scenes {
      set latencies [lmap pin $pins {clock_latency $pin $scene}]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      dict set means $clock $scene [mean $latencies]
      puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %7.1f" $clock $scene [llength $pins] $low $high \
        [mean $latencies] [expr {$high - $low}]]
    }
  }

  puts $out ""
  puts $out [format "%-24s %-6s %9s %9s" "SRAM clock pin" scene "latency" "to clk"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach scene $scenes {
      set latency [clock_latency [get_pins [$inst getName]/clk] $scene]
      puts $out [format "%-24s %-6s %9.1f %9.1f" [$inst getName] $scene $latency \
        [expr {$latency - [dict get $means clk $scene]}]]
    }
  }

  # Capture minus launch latency on each crossing path; a positive value helps setup.
  puts $out ""
  puts $out [format "%-16s %-6s %6s %9s %9s %9s" crossing scene paths "min ps" "max ps" "mean ps"]
  foreach {from to} {reg_clk clk clk reg_clk} {
    foreach scene $scenes {
      set skews {}
      foreach pair [crossing_pairs $from $to $scene] {
        lassign $pair launch capture
        lappend skews [expr {[clock_latency $capture $scene] - [clock_latency $launch $scene]}]
      }
      if {[llength $skews] == 0} {
        puts $out [format "%-16s %-6s %6d" "$from>$to" $scene 0]
        continue
      }
      puts $out [format "%-16s %-6s %6d %9.1f %9.1f %9.1f" "$from>$to" $scene [llength $skews] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [mean $skews]]
    }
  }
  close $out
}

# SLACK BY SCENE
proc report_slacks {file label} {
  set out [open $file a]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $out [format "%-10s %-10s setup %8.1f ps %10.1f ps   hold %8.1f ps %10.1f ps" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $out
}

# EXTRACTED PARASITICS
# Every scene gets the one rule set of the kit. The constraints are read again afterwards, so that
# the port budgets refer to the extracted tree.
proc load_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $spef
  }
  source $::env(FLOW_DIR)/modes.tcl
}
