export FLOW_DIR := flow
# The 1.2 GHz grade has functional constraints of its own. Its shift mode is timed as in 1.0.
export FUNC_SDC := constraints/$(if $(filter fast fast_fixed,$(REV)),fast_)func.sdc

FLOW_COMMON := flow/config.mk flow/flow.mk flow/load.tcl
FLOW_SETTINGS = $(foreach name,$(sort $(filter FP_% TAP_% PDN_% PLACE_% SIGNAL_% CLOCK_% SCAN_%,$(.VARIABLES))),$(name)=$($(name)))

.PHONY: floorplan check-layout picture congestion

floorplan: $(B)/2_floorplan.def

# FLOORPLAN
$(B)/2_floorplan.odb: $(B)/1_synth.v FORCE
	$(call stage,$@,$< $(FLOW_COMMON) scripts/floorplan.py scripts/pins.py flow/2_floorplan.tcl flow/macros.tcl flow/pdn.tcl,\
	  $(FLOW_SETTINGS),\
	  { python3 scripts/floorplan.py $< --tcl $(B)/floorplan.tcl \
	    && python3 scripts/pins.py $< --tcl $(B)/pins.tcl \
	    && NETLIST=$< $(PNR_RUN) flow/2_floorplan.tcl; } > $(LOGS)/2_floorplan.log 2>&1)

# SCAN SWAP
$(B)/3_scan.odb: $(B)/2_floorplan.odb FORCE
	$(call stage,$@,$< $(FLOW_COMMON) flow/3_scan.tcl,$(FLOW_SETTINGS),\
	  $(PNR_RUN) flow/3_scan.tcl > $(LOGS)/3_scan.log 2>&1)

# GLOBAL PLACEMENT
$(B)/4_gplace.odb: $(B)/3_scan.odb FORCE
	$(call stage,$@,$< $(FLOW_COMMON) flow/4_gplace.tcl $(FUNC_SDC),$(FLOW_SETTINGS),\
	  $(PNR_RUN) flow/4_gplace.tcl > $(LOGS)/4_gplace.log 2>&1)

# SCAN STITCHING
$(B)/5_stitch.odb: $(B)/4_gplace.odb FORCE
	$(call stage,$@,$< $(FLOW_COMMON) flow/5_stitch.tcl,$(FLOW_SETTINGS),\
	  $(PNR_RUN) flow/5_stitch.tcl > $(LOGS)/5_stitch.log 2>&1)

# DETAILED PLACEMENT
$(B)/6_place.odb: $(B)/$(PLACE_START).odb FORCE
	$(call stage,$@,$< $(FLOW_COMMON) flow/6_place.tcl $(FUNC_SDC),$(FLOW_SETTINGS),\
	  $(PNR_RUN) flow/6_place.tcl > $(LOGS)/6_place.log 2>&1)

$(B)/2_floorplan.def: $(B)/2_floorplan.odb ;
$(B)/6_place.def $(B)/6_place.v: $(B)/6_place.odb ;

# FLOORPLAN CHECK
check-layout: $(PLACED).def
	python3 scripts/check_floorplan.py $(PLACED).def $(if $(filter zm,$(REV)),--reference build/base/6_place.def) \
	  $(if $(SPARE_PITCH_UM),--spares)

# GLOBAL ROUTE ESTIMATE
congestion: $(PLACED).odb
	$(PNR_RUN) flow/congestion.tcl > $(LOGS)/congestion.log 2>&1
	grep -A12 "Final congestion report" $(LOGS)/congestion.log

# PICTURES
picture: $(PLACED).def
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=$(PLACED).png PICTURE_PIXELS=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
