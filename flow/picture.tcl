read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_CONGESTION)]} {
  # CONGESTION
  # A DEF holds no global route, so the placed design is routed again with the flow's layers and adjustments.
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose -congestion_report_file $::env(PICTURE_CONGESTION)

  # Cells are left out, so that the heat map shows with the macros and the keep-out.
  save_image -resolution $::env(PICTURE_UM_PER_PIXEL) \
    -display_option {Heat\ Maps/Routing\ Congestion true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Scale\ bar true} $::env(PICTURE_PNG)
} else {
  # VIEW
  # Rails and the M8 and M9 mesh would cover the cells, so only pins and M4 to M7 are drawn.
  set options {}
  foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
    lappend options -display_option [list "Layers/$layer" false]
  }
  lappend options -display_option {"Tracks/Pref" false} -display_option {"Tracks/Non Pref" false}
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  save_image {*}$options -resolution [expr {[$die dx] / double($dbu) / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
}
