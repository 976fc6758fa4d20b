read_db $::env(REV_DIR)/10_eco.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(REV_DIR)/reports
set final $::env(REV_DIR)/11_final
file delete $reports/11_final_timing.txt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $final.v
write_abstract_lef $final.lef

# PARASITICS
# The kit has one rule set, so the two corners' files are the same extraction.
load_extraction ${final}_slow.spef
file copy -force ${final}_slow.spef ${final}_fast.spef

# REPORTS
report_slacks $reports/11_final_timing.txt final
report_clock_trees $reports/11_final_clock.txt
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set summary [open $reports/11_final_timing.txt a]
puts $summary "cells without fill and taps: $cells"
close $summary
