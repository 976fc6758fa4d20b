# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_MASTERS = fakeram7_64x21 fakeram_256x128 fakeram7_64x256
export MACRO_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SITE = asap7sc7p5t
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# FLOORPLAN
# The outline is sized for the drop's scan-inserted netlist (build/zm/3_scan.def, standard
# cells without taps), and is the same for both revisions.
export FP_CELL_AREA_UM2 = 13249
export FP_UTILIZATION = 0.48
# Placement repair and the scan enable tree add to the scan netlist, about 15% at most.
export FP_UTILIZATION_CEILING = 0.55
export FP_ASPECT = 1.3
export FP_DIE_MARGIN_UM = 2.16
export FP_KEEPOUT_UM = 20
export FP_ROB_KEEPOUT_CHANNEL_UM = 12
export FP_LINE_WEST_CHANNEL_UM = 20
export FP_TAG_CHANNEL_UM = 8
export FP_STAGE_EAST_CHANNEL_UM = 16
export FP_MACRO_HALO_UM = 1.08
export FP_SOUTH_PIN_CENTER = 0.3
export FP_SOUTH_PIN_PITCH_UM = 0.4

# TAPS
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE_UM = 24

# POWER GRID
export PDN_PITCH_UM = 10.8
export PDN_OFFSET_UM = 2.7
export PDN_M7_PITCH_UM = 5.4
export PDN_M7_OFFSET_UM = 1.35
export PDN_M7_WIDTH_UM = 0.160
export PDN_M8_WIDTH_UM = 1.6
export PDN_M9_WIDTH_UM = 1.6
export PDN_STACK_CUTS = 4

# PLACEMENT
export PLACE_DENSITY = 0.62
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# SCAN
export SCAN_CHAINS = 16
export SCAN_BAND_UM = 2.7
export SCAN_EN_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_EN_LEAF_LOADS = 48
export SCAN_EN_FANOUT = 12
