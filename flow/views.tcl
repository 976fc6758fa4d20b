set corner $::env(VIEW_CORNER)
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(REV_DIR)/11_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REV_DIR)/11_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name tce_$corner $::env(REV_DIR)/11_final_$corner.lib
