read_db $::env(REV_DIR)/8_grt.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REV_DIR)/reports
file delete $reports/9_drt_timing.txt

# SETUP GATE
# Detailed routing takes most of the run and cannot mend timing, so it starts only near closure.
estimate_parasitics -global_routing
set worst [tcl::mathfunc::min {*}[lmap scene [get_scenes -modes func] {worst_slack -max -scene [get_name $scene]}]]
if {$worst < -$::env(DRT_SETUP_LIMIT_PS)} {
  error "setup misses by [format %.1f [expr {-$worst}]] ps after global routing, over the $::env(DRT_SETUP_LIMIT_PS) ps allowed"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/9_drt_drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
check_antennas

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(REV_DIR)/9_drt.odb
write_def $::env(REV_DIR)/9_drt.def

# TIMING ON EXTRACTED WIRES
load_extraction $::env(REV_DIR)/9_drt.spef
report_slacks $reports/9_drt_timing.txt extracted
report_clock_trees $reports/9_drt_clock.txt
