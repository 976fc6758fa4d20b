# The spares revision legalizes the database of its spare-cell stage, every other one the stitched one.
read_db $::env(REV_DIR)/[expr {[info exists ::env(PLACE_START)] ? $::env(PLACE_START) : "5_stitch"}].odb
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(FUNC_SDC) $::env(REV_DIR)/6_place.sdc.log
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
check_endpoints $::env(REV_DIR)/6_place.unconstrained.txt

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $::env(REV_DIR)/6_place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REV_DIR)/6_place.electrical.txt

write_db $::env(REV_DIR)/6_place.odb
write_def $::env(REV_DIR)/6_place.def
write_verilog $::env(REV_DIR)/6_place.v
