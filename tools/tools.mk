# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION = $(SYNTH) --version
synth_run = BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION = $(PNR) -version
pnr_run = BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(PNR) -exit $(1)

# SIMULATION
# Verilator-compatible front end for the activity runs
SIM_VERILATE := poppy verilate

# $(call synth_in,BUILD_DIR): synthesis of the RTL in the current folder, as for release 1.0
synth_in = BUILD_DIR=$(1) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# $(call pnr_run_in,BUILD_DIR,SCRIPT): a stage script on another build folder
pnr_run_in = BUILD_DIR=$(1) THREADS=$(THREADS) $(PNR) -exit $(2)
