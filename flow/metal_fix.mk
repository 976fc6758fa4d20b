# METAL-ONLY ECO
# metal_fix has no placement or routing stage of its own: its layout is the released spares layout
# with the ECO list applied and only the changed nets routed. The spares layout is made first, and
# the ECO stage refuses it unless its digests are the recorded ones.
ifeq ($(REV),metal_fix)
FIX_START := build/spares/11_final
export FIX_START_DEF := $(FIX_START).def
export FIX_START_NETLIST := $(FIX_START).v
export FIX_START_DIGEST := eco/metal_fix/start.sha256
export FIX_LIST := eco/metal_fix/metal_fix.eco
export FIX_ROUTER_CALLS = 3

.PHONY: eco-start
eco-start:
	@$(MAKE) --no-print-directory final REV=spares

$(FINAL).def: eco-start FORCE
	$(call stage,$@,$(FIX_START_DEF) $(FIX_START_NETLIST) $(FIX_START_DIGEST) $(FIX_LIST) flow/metal_eco.tcl scripts/eco_def.py,\
	  $(call back_settings,SIGNAL_% DRT_% FIX_ROUTER_% SPARE_PREFIX),\
	  $(PNR_RUN) flow/metal_eco.tcl > $(LOGS)/11_eco.log 2>&1)

$(FINAL).odb: $(FINAL).def FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/metal_final.tcl,$(call back_settings,FILL_%),\
	  $(PNR_RUN) flow/metal_final.tcl > $(LOGS)/11_final.log 2>&1)

$(FINAL).v $(FINAL)_slow.spef $(FINAL)_fast.spef $(FINAL).lef: $(FINAL).odb ;
endif
