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
