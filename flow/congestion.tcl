read_db $::env(REV_DIR)/6_place.odb
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_route -allow_congestion -verbose -congestion_report_file $::env(REV_DIR)/congestion.rpt
