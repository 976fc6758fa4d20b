# Database, netlist, abstract and parasitics of the metal-only ECO, from its spliced DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(REV_DIR)/11_final.def
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(REV_DIR)/reports
file mkdir $reports
set final $::env(REV_DIR)/11_final
file delete $reports/11_final_timing.txt

# DATABASE, NETLIST AND ABSTRACT
check_placement
write_db $final.odb
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $final.v
write_abstract_lef $final.lef

# PARASITICS
load_extraction ${final}_slow.spef
file copy -force ${final}_slow.spef ${final}_fast.spef

# REPORTS
report_slacks $reports/11_final_timing.txt final
report_clock_trees $reports/11_final_clock.txt
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set summary [open $reports/11_final_timing.txt a]
puts $summary "cells without fill and taps: $cells"
close $summary
