read_db $::env(REV_DIR)/3_scan.odb
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(FUNC_SDC) $::env(REV_DIR)/4_gplace.sdc.log
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CONSTRAINT CHECKS
check_endpoints $::env(REV_DIR)/4_gplace.unconstrained.txt

# GLOBAL PLACEMENT
# Scan enable gets its own tree by location once the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(REV_DIR)/4_gplace.odb
write_def $::env(REV_DIR)/4_gplace.def
