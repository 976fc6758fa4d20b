read_db $::env(REV_DIR)/7_cts.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REV_DIR)/reports
file delete $reports/8_grt_timing.txt

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so that detailed routing never starts on it.
global_route -congestion_report_file $reports/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks $reports/8_grt_timing.txt routed

# REPAIR
global_route -start_incremental
# Sign-off derates nets and cells by 5%, so slews keep a margin against the Liberty limits.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repaired.rpt
check_placement

# ANTENNAS
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_placement
  check_placement
  check_antennas
}

# REPORTS
estimate_parasitics -global_routing
report_slacks $reports/8_grt_timing.txt repaired
report_clock_trees $reports/8_grt_clock.txt

write_db $::env(REV_DIR)/8_grt.odb
write_def $::env(REV_DIR)/8_grt.def
