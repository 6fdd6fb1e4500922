# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION = $(SYNTH) --version
synth_run = BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
# A stage script runs from the repository root and exits when done
PNR := laypnr
PNR_VERSION = $(PNR) -version
pnr_run = BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(PNR) -exit $(1)

# SIMULATION
# The simulator's Verilator-compatible front end builds the gate-level activity runs
SIM_VERILATE := poppy verilate
