export SHIFT_SDC := constraints/shift.sdc
export FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))

# CLOCK TREES
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_EARLY_PS = 20
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_PS = 30
export SRAM_CLOCK_WINDOW_PS = 15
export SRAM_CLOCK_TRIES = 3
export REG_CLK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export REG_CLK_ALIGN_PS = 8

# REPAIR
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 10
export HOLD_DELAY_CELLS = */HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*

# ROUTING
export GRT_ADJUSTMENTS = M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.2
export ANTENNA_MARGIN_PCT = 10
export SLEW_MARGIN_PCT = 10
export DRT_SETUP_LIMIT_PS = 20
export DRT_ITERATIONS = 64

# ECO
export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS = 5

# FINISH
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
PICTURE_PIXELS = 700

# A stage runs again when its inputs or its own settings change, not for another stage's settings.
BACK_COMMON := flow/config.mk flow/corners.tcl flow/modes.tcl flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
back_settings = $(foreach name,$(sort $(filter $(1),$(.VARIABLES))),$(name)=$($(name)))
FINAL := $(B)/11_final
VIEWS := $(FINAL).gds $(FINAL)_slow.lib $(FINAL)_fast.lib $(FINAL).png $(VIEW_EXTRA)

.PHONY: cts route final

cts: $(B)/7_cts.odb
route: $(B)/9_drt.odb
final: $(VIEWS)

# CLOCK TREES
$(B)/7_cts.odb: $(PLACED).odb FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/cts.tcl,$(call back_settings,PORT_% CTS_% SRAM_% REG_CLK_% SETUP_% HOLD_%),\
	  $(PNR_RUN) flow/cts.tcl > $(LOGS)/7_cts.log 2>&1)

# GLOBAL ROUTE
$(B)/8_grt.odb: $(B)/7_cts.odb FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/route.tcl,$(call back_settings,GRT_% ANTENNA_% SLEW_% SETUP_% HOLD_%),\
	  $(PNR_RUN) flow/route.tcl > $(LOGS)/8_grt.log 2>&1)

# DETAILED ROUTE
$(B)/9_drt.odb: $(B)/8_grt.odb FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/droute.tcl,$(call back_settings,DRT_%),\
	  $(PNR_RUN) flow/droute.tcl > $(LOGS)/9_drt.log 2>&1)

# ECO
$(B)/10_eco.odb: $(B)/9_drt.odb FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/eco.tcl,$(call back_settings,ECO_% DRT_% HOLD_%),\
	  $(PNR_RUN) flow/eco.tcl > $(LOGS)/10_eco.log 2>&1)

# FILL, NETLIST, PARASITICS AND ABSTRACT
$(FINAL).odb: $(B)/10_eco.odb FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/finish.tcl,$(call back_settings,FILL_%),\
	  $(PNR_RUN) flow/finish.tcl > $(LOGS)/11_final.log 2>&1)

$(FINAL).def $(FINAL).v $(FINAL)_slow.spef $(FINAL)_fast.spef $(FINAL).lef: $(FINAL).odb ;

# GDS
$(FINAL).gds: $(FINAL).def FORCE
	$(call stage,$@,$< scripts/gds_merge.py,$(call back_settings,GDS_% LAYOUT_%),\
	  python3 scripts/gds_merge.py --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(GDS_FILES) --empty 'fakeram.*' --top $(TOP) --out $@ $< > $(LOGS)/11_gds.log 2>&1)

# TIMING VIEWS
# Each corner is written in a session of its own, from constraints without the driving cells.
$(FINAL)_%.lib: $(FINAL).odb FORCE
	$(call stage,$@,$< $(BACK_COMMON) flow/views.tcl,,\
	  grep -v set_driving_cell $(FUNC_SDC) > $(FINAL)_views.sdc \
	  && VIEW_CORNER=$* VIEW_SDC=$(FINAL)_views.sdc $(PNR_RUN) flow/views.tcl > $(LOGS)/11_view_$*.log 2>&1)

# PICTURE
$(FINAL).png: $(FINAL).def FORCE
	$(call stage,$@,$< flow/layout_picture.tcl,$(PICTURE_PIXELS),\
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PIXELS=$(PICTURE_PIXELS) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/layout_picture.tcl > $(LOGS)/11_picture.log 2>&1)

# HAND-OFF
# Views of each revision in REVS under stable names, with stand-alone constraints of each mode and a manifest.
HANDOFF := build/handoff/$(REV)
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)
HANDOFF_FILES := $(TOP).gds:$(FINAL).gds $(TOP).lef:$(FINAL).lef $(TOP).v:$(FINAL).v \
  $(TOP)_slow.lib:$(FINAL)_slow.lib $(TOP)_fast.lib:$(FINAL)_fast.lib \
  $(TOP)_slow.spef:$(FINAL)_slow.spef $(TOP)_fast.spef:$(FINAL)_fast.spef $(HANDOFF_EXTRA)

.PHONY: handoff handoff-views check-handoff-sdc

handoff:
	@for rev in $(filter $(REVS),$(REVISIONS)); do \
	  $(MAKE) --no-print-directory handoff-views REV=$$rev || exit 1; \
	done

# A hand-off SDC read on the routed netlist at one corner: $(call check_sdc,SDC,MODE,CORNER)
check_sdc = mkdir -p $(B)/handoff_check && \
  HANDOFF_SDC=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_WRITTEN=$(B)/handoff_check/$(2)_$(3).sdc \
  $(PNR_RUN) flow/handoff_check.tcl > $(LOGS)/handoff_$(2)_$(3).log 2>&1 \
  && grep '^slack' $(LOGS)/handoff_$(2)_$(3).log \
  || { grep -E -A8 '^(FAIL|Error)' $(LOGS)/handoff_$(2)_$(3).log || tail -n 8 $(LOGS)/handoff_$(2)_$(3).log; exit 1; }

handoff-views: $(VIEWS) $(FINAL).lef $(FINAL).v $(FINAL)_slow.spef $(FINAL)_fast.spef
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOGS)
	@for file in $(HANDOFF_FILES); do cp $${file#*:} $(HANDOFF)/$${file%%:*} || exit 1; done
	@for pair in $(foreach mode,$(HANDOFF_MODES),$(mode):$(HANDOFF_SDC_$(mode))); do \
	  mode=$${pair%%:*}; \
	  for corner in slow fast; do \
	    python3 scripts/handoff_sdc.py $${pair#*:} --clock-report $(B)/reports/11_final_clock.txt \
	      --netlist $(FINAL).v --top $(TOP) --corner $$corner --out $(HANDOFF)/$(TOP)_$${mode}_$$corner.sdc || exit 1; \
	    $(call check_sdc,$(HANDOFF)/$(TOP)_$${mode}_$${corner}.sdc,$${mode},$${corner}); \
	  done; \
	done
	@python3 scripts/handoff_manifest.py $(HANDOFF) --rev $(REV) --threads $(THREADS) --log $(LOGS)/11_final.log \
	  $(foreach file,$(HANDOFF_FILES),--file $(subst :, ,$(file))) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
	    --file $(TOP)_$(mode)_$(corner).sdc "$(HANDOFF_SDC_$(mode)) + $(B)/reports/11_final_clock.txt"))
	@echo "hand-off views of $(REV) in $(HANDOFF)"

# Any SDC of a mode, for example: make check-handoff-sdc REV=base MODE=func SDC=my.sdc
check-handoff-sdc: $(FINAL).v $(FINAL)_slow.spef
	@[ -n "$(SDC)" ] && [ -n "$(MODE)" ] || { echo "check-handoff-sdc: name SDC and MODE"; exit 1; }
	@$(call check_sdc,$(SDC),$(MODE),slow)

# WORST PATHS OF THE SIGN-OFF RUN
# Sign-off's reports show five paths a group, so the worst path of each kind is found again in the run's own
# netlist, parasitics and effective constraints, one corner a session.
SIGNOFF_RUN = build/signoff/$(basename $(notdir $(CONFIG)))
PATHS_DIR ?= $(B)/paths
PATH_SCENES = func/SS func/FF shift/SS shift/FF

.PHONY: worst-paths
worst-paths: $(SIGNOFF_RUN)/layout/final.v $(SIGNOFF_RUN)/parasitics/SS.spef $(SIGNOFF_RUN)/parasitics/FF.spef
	@mkdir -p $(PATHS_DIR)
	@for scene in $(PATH_SCENES); do \
	  mode=$${scene%/*}; corner=$${scene#*/}; \
	  echo "worst paths: $$mode $$corner"; \
	  SIGNOFF_RUN=$(SIGNOFF_RUN) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DIR=$(PATHS_DIR) \
	    $(PNR_RUN) flow/worst_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  python3 scripts/compare_paths.py $(PATHS_DIR)/$${mode}_$$corner.tsv $(SIGNOFF_RUN)/timing/$$mode/$$corner/sta.tsv \
	    | tee $(PATHS_DIR)/$${mode}_$$corner.compare || exit 1; \
	done

# CONGESTION PICTURE
# The heat map of a new global route of the placed and clock-tree-built layout, drawn beside the layout picture.
CONGESTION_PNG = doc/images/tce_$(REV)_congestion.png

.PHONY: congestion-picture
congestion-picture: $(B)/8_grt.def
	@mkdir -p $(LOGS)
	PICTURE_DEF=$< PICTURE_PNG=$(CONGESTION_PNG) PICTURE_CONGESTION=$(LOGS)/8_grt_reroute.rpt PICTURE_UM_PER_PIXEL=0.57 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(LOGS)/congestion_picture.log 2>&1
	grep -A12 "Final congestion report" $(LOGS)/congestion_picture.log

# ENDPOINT SURVEY
# Failing endpoints of a placed or routed layout under this revision's constraints, by unit and kind.
# SURVEY_FROM may name another revision's layout, for example build/overlap/11_final to time the 1.1 base
# against the 1.2 GHz grade.
SURVEY_FROM ?= $(FINAL)
SURVEY_DIR ?= $(B)/survey
SURVEY_NAME = $(SURVEY_DIR)/$(notdir $(SURVEY_FROM))

.PHONY: survey
survey: $(SURVEY_FROM).odb
	@mkdir -p $(SURVEY_DIR)
	SURVEY_DB=$< SURVEY_TSV=$(SURVEY_NAME).tsv \
	  SURVEY_PARASITICS=$(if $(filter %6_place,$(SURVEY_FROM)),placement,$(SURVEY_FROM)_slow.spef) \
	  $(PNR_RUN) flow/survey.tcl > $(SURVEY_NAME).log 2>&1 || { tail -n 8 $(SURVEY_NAME).log; exit 1; }
	python3 scripts/survey.py $(SURVEY_NAME).tsv | tee $(SURVEY_NAME).txt
	cat $(SURVEY_NAME).tsv.slacks
