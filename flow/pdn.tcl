# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 runs along the rails, so a rail under an M8 strap of the other net cannot reach M9 by a
# via stack of its own. Narrow M7 straps collect the rails and meet M8 instead. At 5.4 um per net
# they also keep row ends beside macros, which are fed from one side, within the drop budget.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH_UM) -pitch $::env(PDN_M7_PITCH_UM) \
  -offset $::env(PDN_M7_OFFSET_UM)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH_UM) -pitch $::env(PDN_PITCH_UM) \
  -offset $::env(PDN_OFFSET_UM) -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH_UM) -pitch $::env(PDN_PITCH_UM) \
  -offset $::env(PDN_OFFSET_UM) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# The default cut pitches of V6 and of wide V8 arrays break the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M2 M7} -max_columns $::env(PDN_STACK_CUTS) -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -macro -name macros -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
  -halo $::env(FP_MACRO_HALO_UM)
add_pdn_connect -grid macros -layers {M4 M7} -max_columns $::env(PDN_STACK_CUTS) -cut_pitch 0.078

pdngen
