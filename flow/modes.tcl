# The shift mode is timed beside the functional one, so that hold repair also covers the scan chains.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
if {[llength [get_scenes -modes shift]] == 0} {
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
}
set_mode func
