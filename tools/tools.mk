# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH_RUN = THREADS=$(SYNTH_THREADS) $(if $(filter fast fast_fixed,$(REV)),SYNTH_EFFORT=high) gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM_RUN = poppy sim

# EQUIVALENCE
EQUIV_RUN = THREADS=$(THREADS) tools/equiv.sh

# PROJECT CHECKS
# Runs a file list in the simulator, four-state, as rtl or as a gate netlist.
SIM_CHECK = tools/sim_check.sh
