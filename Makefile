SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := test

# REVISION AND BUILD LAYOUT
# base and zm are the revisions of release 1.0, overlap and zm_overlap add the overlapped expand commands of
# release 1.1 to each, and fast is the 1.2 GHz grade of overlap (release 1.2). Release 1.3 lays overlap out
# again with spare cells (spares). Release 1.4 mends the production revision (fixed, laid out with spare
# cells), the zero-mask revision (zm_fixed) and the grade (fast_fixed). Every revision but the base is
# built from a patched copy of the 1.0 sources.
REVISIONS := base zm overlap zm_overlap fast spares fixed zm_fixed fast_fixed
REV ?= base
# The revisions of make signoff, release and handoff. They always run in the order above, base first.
REVS ?= $(REVISIONS)
# The recorded layouts were made at 5 threads. Placement and routing repeat exactly only at the same count.
THREADS ?= 5
FLOW_HOME ?= /opt/orfs/flow
B := build/$(REV)
export REV_DIR := $(B)
LOGS := $(B)/logs
ifneq ($(filter $(REVISIONS),$(REV)),$(REV))
$(error REV must be one of $(REVISIONS))
endif
SRC := $(if $(filter-out base,$(REV)),$(B)/src/)
DESIGN := $(SRC)design.json
CONFIG := signoff/tce$(if $(filter-out base,$(REV)),_$(REV)).toml

# DESIGN
# A patched revision's description exists only once its sources are made, so these are read when a recipe
# needs them, after the prerequisites.
json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(*$(2))')
export TOP := $(call json,design.json,[d["top"]])
RTL_FILES = $(call json,$(DESIGN),d["files"])
MODEL_FILES = $(wildcard $(SRC)tb/models/*.sv)
BENCH_TOP = $(call json,$(DESIGN),[d["bench"]["top"]])
BENCH_FILES = $(call json,$(DESIGN),d["bench"]["files"])
BENCH_INC = $(call json,$(DESIGN),d["bench"]["inc"])
BENCH_TIMESCALE = $(call json,$(DESIGN),[d["bench"]["timescale"]])
BENCH_PERIOD = $(call json,$(DESIGN),[d["clocks"][0]["period_ns"]])
PLACED := $(B)/6_place

-include flow/config.mk
include tools/tools.mk
-include flow/spares.mk
export PLATFORM_DIR SLOW_LIBS THREADS

# STAGE STAMPS
# A stage runs again when the hash of its input files and settings differs from the one stored beside its
# result. File dates are not used, because build/ can come back from an earlier session under a new checkout.
# $(call stage,RESULT,INPUT FILES,SETTINGS,COMMAND)
define stage
@mkdir -p $(dir $(1)) $(LOGS)
@hash=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ) || { echo "$(1): an input is missing"; exit 1; }; \
if [ -e $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
  echo "$(1) is up to date"; \
else \
  rm -f $(1).hash; \
  echo "making $(1)"; \
  ( $(4) ) && echo $$hash > $(1).hash; \
fi
endef

.PHONY: FORCE test src synth place equiv early sim signoff

-include flow/flow.mk
-include flow/back.mk

# PATCHED SOURCES
# rtl, tb and design.json are copied, the revision's patches applied in name order (zero mask first), and
# design.json's paths rewritten into the copy. The patches go to design.json before the rewrite, because
# they may add files and runs.
ZM_PATCHES := $(sort $(wildcard eco/zero_mask/*.patch))
OVERLAP_PATCHES := $(sort $(wildcard eco/overlap/*.patch))
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))
METAL_FIX_PATCHES := $(sort $(wildcard eco/metal_fix/*.patch))
FIXES_PATCHES := $(sort $(wildcard eco/fixes/*.patch))
PATCHES := $(if $(filter zm zm_overlap zm_fixed,$(REV)),$(ZM_PATCHES)) \
  $(if $(filter overlap zm_overlap fast spares fixed zm_fixed fast_fixed,$(REV)),$(OVERLAP_PATCHES)) \
  $(if $(filter fast fast_fixed,$(REV)),$(FAST_PATCHES)) $(if $(filter fixed zm_fixed,$(REV)),$(METAL_FIX_PATCHES)) \
  $(if $(filter fixed zm_fixed fast_fixed,$(REV)),$(FIXES_PATCHES))
SRC_INPUTS := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*.svh)) $(PATCHES)
SRC_COPY = rm -rf $(SRC)rtl $(SRC)tb && mkdir -p $(SRC) && cp -r rtl tb design.json $(SRC) \
  && for patch in $(PATCHES); do echo "$$patch"; patch -p1 -f --no-backup-if-mismatch -d $(SRC) < $$patch || exit 1; done \
  && python3 -c 'import json, sys; src = sys.argv[1]; d = json.load(open(src + "design.json")); at = lambda names: [src + name for name in names]; \
       d["files"] = at(d["files"]); d["bench"]["files"] = at(d["bench"]["files"]); d["bench"]["inc"] = at(d["bench"]["inc"]); \
       json.dump(d, open(src + "design.json", "w"), indent=2)' $(SRC)

src: $(if $(SRC),$(DESIGN))

ifneq ($(SRC),)
$(DESIGN): FORCE
	$(call stage,$@,$(SRC_INPUTS),,$(SRC_COPY))
endif

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)

synth: $(B)/1_synth.v

$(B)/1_synth.v: FORCE $(if $(SRC),$(DESIGN))
	$(call stage,$@,$(SYNTH_INPUTS),$(SLOW_LIBS),\
	  SYNTH_SDC=$(FUNC_SDC) $(SYNTH_RUN) $(B) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 \
	  && cp $(FUNC_SDC) $(B)/1_synth.sdc)

# PLACEMENT
place: $(PLACED).def $(PLACED).v

# EQUIVALENCE
# The placed netlist is proved against the RTL in functional mode, with scan_en held at 0.
equiv: $(PLACED).v
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) $(B)/equiv $(PLACED).v $(B)/synth_stages $(RTL_FILES) > $(LOGS)/equiv.log 2>&1 \
	  || { grep -v 'is at work' $(LOGS)/equiv.log | tail -n 6; exit 1; }

# EARLY SIGN-OFF
early: $(PLACED).def
	@mkdir -p $(LOGS)
	signoff run $(CONFIG) --early $(PLACED).def > $(LOGS)/early.log 2>&1 || { tail -n 12 $(LOGS)/early.log; exit 1; }

# SIMULATION
# RUN picks one entry of the bench's plusargs, for example RUN=+test=workload.
SIM_RUNS = $(if $(RUN),"$(RUN)",$(shell python3 -c 'import json; print(*["\"%s\"" % run for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]])'))
SEED ?= 1
# The RTL instantiates the kit's clock gate, whose model comes from the kit.
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim: $(if $(SRC),$(DESIGN))
	@mkdir -p $(B)/sim
	@printf '%s\n' $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(addprefix -I ,$(BENCH_INC)) $(addprefix -v ,$(KIT_MODELS)) > $(B)/sim/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' ',='); \
	  log=$(B)/sim/$$name.log; \
	  if $(SIM_RUN) -f $(B)/sim/files.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed $(SEED) \
	       $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim $$name: pass"; \
	  else \
	    echo "sim $$name: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# RELEASE
# A release is the whole sign-off of the revisions in REVS under the release bars, where nothing may be open
# and the main figures must lie near runs/signoff.csv. Sign-off records no figures in a release, so a
# recorded make signoff comes first. The hand-off views are collected after it.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release RECORD_REVS=
	$(MAKE) --no-print-directory handoff

# TESTS
# Every step runs even after an earlier one failed, and the summary counts them. The bench steps spend most
# of their time compiling the bench on one core and share no files once the patched sources are made, so
# they run side by side with the flow steps, which run in order.
BENCH_STEPS = bench overlap-bench fast-bench spares-bench fixed-bench zm-fixed-bench fast-fixed-bench
TEST_STEPS = model-tests overlap-sources $(BENCH_STEPS) flow equivalence early-signoff layout-check
.PHONY: $(addprefix test-,$(TEST_STEPS))

test:
	@mkdir -p build/test
	@for step in $(TEST_STEPS); do rm -f build/test/$$step.result; done; \
	run() { if $(MAKE) --no-print-directory test-$$1 REV=base > build/test/$$1.log 2>&1; then echo pass; else echo FAIL; fi \
	  > build/test/$$1.result; }; \
	run model-tests; run overlap-sources; \
	for step in $(BENCH_STEPS); do run $$step & done; \
	for step in flow equivalence early-signoff layout-check; do run $$step; done; \
	wait; \
	passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if [ "$$(cat build/test/$$step.result 2>/dev/null)" = pass ]; then \
	    echo "test $$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "test $$step: FAIL"; tail -n 15 build/test/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-model-tests:
	python3 -m pytest -q model tests

test-bench:
	signoff run signoff/tce.toml --only lock,design,bench,coverage,mutants --out build/test/signoff_tce

# Every overlap patch must apply to both 1.0 trees.
test-overlap-sources:
	$(MAKE) --no-print-directory src REV=overlap
	$(MAKE) --no-print-directory src REV=zm_overlap

test-overlap-bench:
	$(MAKE) --no-print-directory src REV=overlap
	signoff run signoff/tce_overlap.toml --only lock,design,bench --out build/test/signoff_overlap

# The grade's patches apply after the overlap patches to the 1.0 tree.
test-fast-bench:
	$(MAKE) --no-print-directory src REV=fast
	signoff run signoff/tce_fast.toml --only lock,design,bench --out build/test/signoff_fast

# Release 1.3: the spares layout's bench.
test-spares-bench:
	$(MAKE) --no-print-directory src REV=spares
	signoff run signoff/tce_spares.toml --only lock,design,bench --out build/test/signoff_spares

# Release 1.4: the benches of the three mended revisions, each with the cases of the faults it mends.
test-fixed-bench:
	$(MAKE) --no-print-directory src REV=fixed
	signoff run signoff/tce_fixed.toml --only lock,design,bench --out build/test/signoff_fixed

test-zm-fixed-bench:
	$(MAKE) --no-print-directory src REV=zm_fixed
	signoff run signoff/tce_zm_fixed.toml --only lock,design,bench --out build/test/signoff_zm_fixed

test-fast-fixed-bench:
	$(MAKE) --no-print-directory src REV=fast_fixed
	signoff run signoff/tce_fast_fixed.toml --only lock,design,bench --out build/test/signoff_fast_fixed

test-flow: place

test-equivalence: equiv

test-early-signoff: early

test-layout-check: check-layout

# PROJECT CHECKS
# Checks that sign-off does not make: the RTL from power-up in four states (an expand included), a
# pattern shifted through every scan chain of the placed and the routed netlist, the routed layout
# against the floorplan's rules, every other revision's also against the base's macros, keep-out and
# pins, the routed netlist against the RTL, and the hand-off views: the timing models against the flat
# block and the abstract against the layout.
.PHONY: checks check-power-up check-scan check-final-layout check-equiv-final check-crossings
MENDED_REVS := fixed zm_fixed fast_fixed
checks: check-power-up check-scan check-final-layout check-equiv-final check-model check-abstract \
  $(if $(filter $(MENDED_REVS),$(REV)),check-crossings)

# Release 1.4 mends the crossings that a reset can split (runs/fixes.rst). The released revisions keep them,
# so only the mended revisions (MENDED_REVS) are held to the rule: a flop that a reset changes at an asynchronous moment
# reaches at most one flop of the other clock domain.
check-crossings: $(B)/1_synth.v
	python3 scripts/check_crossings.py $< --liberty $(SLOW_LIBS)

check-power-up: $(if $(SRC),$(DESIGN))
	python3 scripts/power_up.py --design $(DESIGN) --macros tb/models --work $(B)/power_up \
	  --simulate "$(SIM_CHECK) rtl"

check-scan: $(PLACED).v $(B)/11_final.v
	python3 scripts/scan_shift.py $(PLACED).v --work $(B)/scan_shift_placed --simulate "$(SIM_CHECK) gate"
	python3 scripts/scan_shift.py $(B)/11_final.v --work $(B)/scan_shift_final --simulate "$(SIM_CHECK) gate"

# flow.mk hands the base's placed layout to the check for zm alone, and stays as released because the
# placement stamps hash it. The check therefore sees every revision but the base as zm. The setting needs
# override, because REV comes from the command line, and private, so that no stage below sees it.
check-layout: override private REV := $(if $(filter-out base,$(REV)),zm,$(REV))

# The 1.1 revisions hold more logic in the 1.0 outline: the drop's scan netlist fills 54% of it where the
# 1.0 drop's filled 48% (runs/overlap.rst, depth trial). Their ceiling keeps the same 15% allowance for
# placement repair and the scan enable tree over the scan netlist.
ifneq ($(filter overlap zm_overlap fast spares fixed zm_fixed fast_fixed,$(REV)),)
check-layout check-final-layout: export FP_UTILIZATION_CEILING := 0.62
endif

check-final-layout: $(B)/11_final.def
	python3 scripts/check_floorplan.py $(B)/11_final.def $(if $(filter-out base,$(REV)),--reference build/base/11_final.def) \
	  $(if $(SPARE_PITCH_UM),--spares --spares-free)

# The routed netlist is proved against the RTL here as well, because sign-off's proof of the drop leaves
# one register to random cycles (runs/closure.rst).
check-equiv-final: $(B)/11_final.v $(B)/1_synth.v
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) $(B)/equiv_final $(B)/11_final.v $(B)/synth_stages $(RTL_FILES) > $(LOGS)/equiv_final.log 2>&1 \
	  || { grep -v 'is at work' $(LOGS)/equiv_final.log | tail -n 6; exit 1; }

# HAND-OFF VIEWS
# These read the views as they stand, so a missing view fails the check instead of starting a flow stage.
.PHONY: check-model check-abstract
VIEW_CHECKS ?= $(B)/view_checks
check-model:
	python3 scripts/check_model.py $(B) --run "$(PNR_RUN)" --work $(VIEW_CHECKS)/model

check-abstract:
	python3 scripts/check_abstract.py $(B)/11_final.lef $(B)/11_final.def $(if $(filter-out base,$(REV)),--reference build/base/11_final.lef)

# SIGN-OFF
# Whole runs take most of the machine's memory, so the revisions run one after the other. The base comes
# first, because every other revision's layout check and [frozen] compare against its layout.
# Only the revisions of release 1.4 are recorded. The released rows of 1.0 to 1.3 in runs/signoff.csv stay
# as they are, and their runs are compared with them.
# Every check runs even after an earlier one failed, and the target fails if any did.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
RECORD_REVS ?= fixed zm_fixed fast_fixed
signoff:
	@failed=0; \
	for rev in $(filter $(REVS),$(REVISIONS)); do \
	  config=signoff/tce$$( [ $$rev = base ] || echo _$$rev ).toml; \
	  record=$$( case " $(RECORD_REVS) " in *" $$rev "*) echo --record;; esac ); \
	  [ $$rev = base ] || $(MAKE) --no-print-directory final REV=base || exit 1; \
	  $(MAKE) --no-print-directory final REV=$$rev || exit 1; \
	  $(MAKE) --no-print-directory -k checks REV=$$rev || failed=1; \
	  signoff run $$config $(SIGNOFF_FLAGS) $$record -j $(SIGNOFF_CORES) > build/$$rev/logs/signoff.log 2>&1 || failed=1; \
	  tail -n 3 build/$$rev/logs/signoff.log; \
	done; \
	exit $$failed
