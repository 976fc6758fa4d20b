# SPARE CELLS
# The production revisions are laid out with spare-cell clusters for later metal-only fixes: spares is
# the 1.1 base, fixed the mended base of release 1.4. Their stage runs between scan stitching and
# detailed placement, and only there: every other revision legalizes the stitched database as before.
SPARE_REVS := spares fixed
ifneq ($(filter $(SPARE_REVS),$(REV)),)
# A point of the core lies within about 10 um of a cluster: pitch near 14 um.
export SPARE_PITCH_UM = 14
# The floorplan check fails a grid that leaves any point of free core farther than this from a cluster.
export SPARE_REACH_UM = 12
# A cluster's cells are set out in a box of this side around its point before legalization.
export SPARE_BOX_UM = 4
# Candidate cluster points lie on this raster inside their grid cell.
export SPARE_RASTER_UM = 0.54
export SPARE_PREFIX = spare
# The spare flop is a sink of the core clock tree.
export SPARE_CLOCK = clk
# LVT, since a later threshold swap would change implant masks. The delay cells are the two that hold
# repair uses most in the 1.1 base.
export SPARE_VT = L
export SPARE_CELLS = inv2:INVx2 inv4:INVx4 buf2:BUFx2 buf4:BUFx4 nand2a:NAND2x1 nand2b:NAND2x1 \
  nor2a:NOR2x1 nor2b:NOR2x1 aoi21:AOI21x1 oai21:OAI21x1 ao22a:AO22x1 ao22b:AO22x1 xor2:XOR2x1 \
  dlya:HB1xp67 dlyb:HB2xp67 dff:DFFHQNx1 lo:TIELOx1 hi:TIEHIx1
# The production layout of release 1.4 fixes its spares on legal sites: in its first layout the
# legalizer pushed two spares over SPARE_BOX_UM from their points (runs/fixes.rst).
ifeq ($(REV),fixed)
export SPARE_FIXED = 1
endif
export PLACE_START := 5_spares
# A spares layout is the start of every metal ECO, so these revisions build at one thread count, at
# which placement and routing repeat exactly.
override THREADS := 5
else
export PLACE_START := 5_stitch
endif

$(B)/5_spares.odb: $(B)/5_stitch.odb FORCE
	$(call stage,$@,$< $(FLOW_COMMON) flow/spares.tcl,$(foreach name,$(sort $(filter-out SPARE_REACH_UM,$(filter SPARE_%,$(.VARIABLES)))),$(name)=$($(name))),\
	  $(PNR_RUN) flow/spares.tcl > $(LOGS)/5_spares.log 2>&1)

# SPARE MAP
# Every spare's instance, cell, place and state, from the routed layout, goes with the hand-off views.
ifneq ($(filter $(SPARE_REVS),$(REV)),)
FINAL_SPARE_MAP := $(B)/11_final_spares.tsv
VIEW_EXTRA := $(FINAL_SPARE_MAP)
HANDOFF_EXTRA := $(TOP)_spares.tsv:$(FINAL_SPARE_MAP)

$(FINAL_SPARE_MAP): $(B)/11_final.def FORCE
	$(call stage,$@,$< scripts/spare_map.py scripts/check_floorplan.py,SPARE_PREFIX=$(SPARE_PREFIX),\
	  python3 scripts/spare_map.py $< --out $@ > $(LOGS)/11_spare_map.log 2>&1)
endif

# PATHS OF THE FIX
# Slack into the registers that case 25's fix changes.
ifneq ($(filter $(SPARE_REVS),$(REV)),)
.PHONY: fix-paths
fix-paths: $(B)/11_final.odb $(B)/11_final_slow.spef
	FIX_DB=$(B)/11_final.odb FIX_SPEF=$(B)/11_final_slow.spef FIX_REGISTERS='u_fetch.u_rd_sort.pushed_total*/D' \
	  FIX_REPORT=$(B)/reports/fix_paths.txt \
	  $(PNR_RUN) flow/fix_paths.tcl > $(LOGS)/fix_paths.log 2>&1
	@head -n 23 $(B)/reports/fix_paths.txt
endif

# PICTURES
# A spares layout with its clusters marked.
ifneq ($(filter $(SPARE_REVS),$(REV)),)
.PHONY: spare-picture
spare-picture: $(B)/11_final.def
	PICTURE_DEF=$< PICTURE_PNG=$(B)/11_final_spares.png PICTURE_PIXELS=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/spare_picture.tcl > $(LOGS)/spare_picture.log 2>&1
endif
