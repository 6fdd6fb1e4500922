include = "signoff/bzura.limits.toml"
design = "eco/eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/synth.v"
def = "build/spare/layout/eco.def"
gds = "build/spare/final.gds"

# The spares go on filler sites of ECO 1's routed layout
[frozen]
start = "build/eco1/layout/eco.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "release 1.2 adds spare cells to release 1.1 and keeps its cells, clock tree, outline and pins; the spare flops are the tree's only new sinks, one a group on the clock of its nearest register gate"

# 42 groups of 15 cells (doc/spec.rst, Spare cells)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 630

[[mode]]
name = "func"
sdc = ["constraints/bzura_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bzura_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"


[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_fifo.read_gray", "u_ring.u_fifo.write_gray", "u_ring.u_handshake.core_request", "u_ring.u_handshake.ring_acknowledge", "u_ring.u_handshake.ring_hold"]
reason = "Gray-coded FIFO pointers and the reset handshake's request, acknowledge and hold levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.storage"]
reason = "FIFO entries are written in the ring domain at least two core cycles before the synchronized write pointer exposes them, and the core loads one only while the pointers differ"

# Port budgets for the ports that the specification's entries leave to the
# other mode. Each repeats the budget of the same interface in the mode that
# the specification names, so none is easier than a locked one.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
# Bump sites on every third M9 strap of each net, about 35 um apart (doc/integration.rst),
# written by scripts/bump_sources.py from the final DEF.
sources.VDD = [["M9", 9.84, 19.431], ["M9", 9.84, 53.991], ["M9", 9.84, 88.551], ["M9", 9.84, 123.111], ["M9", 44.4, 19.431], ["M9", 44.4, 53.991], ["M9", 44.4, 88.551], ["M9", 44.4, 123.111], ["M9", 78.96, 19.431], ["M9", 78.96, 53.991], ["M9", 78.96, 88.551], ["M9", 78.96, 123.111], ["M9", 113.52, 19.431], ["M9", 113.52, 53.991], ["M9", 113.52, 88.551], ["M9", 113.52, 123.111], ["M9", 148.08, 19.431], ["M9", 148.08, 53.991], ["M9", 148.08, 88.551], ["M9", 148.08, 123.111], ["M9", 182.64, 19.431], ["M9", 182.64, 53.991], ["M9", 182.64, 88.551], ["M9", 182.64, 123.111], ["M9", 217.2, 19.431], ["M9", 217.2, 53.991], ["M9", 217.2, 88.551], ["M9", 217.2, 123.111], ["M9", 251.76, 19.431], ["M9", 251.76, 53.991], ["M9", 251.76, 88.551], ["M9", 251.76, 123.111]]
sources.VSS = [["M9", 27.12, 36.711], ["M9", 27.12, 71.271], ["M9", 27.12, 105.831], ["M9", 61.68, 36.711], ["M9", 61.68, 71.271], ["M9", 61.68, 105.831], ["M9", 96.24, 36.711], ["M9", 96.24, 71.271], ["M9", 96.24, 105.831], ["M9", 130.8, 36.711], ["M9", 130.8, 71.271], ["M9", 130.8, 105.831], ["M9", 165.36, 36.711], ["M9", 165.36, 71.271], ["M9", 165.36, 105.831], ["M9", 199.92, 36.711], ["M9", 199.92, 71.271], ["M9", 199.92, 105.831], ["M9", 234.48, 36.711], ["M9", 234.48, 71.271], ["M9", 234.48, 105.831]]

# FAULTS FOR THE PROJECT'S OWN CHECKS
# Each damages a built file in sign-off's copy and runs the check, which must fail with the text given.
# Group 13, south of the core's centre, taken out of the layout
[[fault]]
name = "spare_group_removed"
build = "sed -i '/^ *- spare_g13_.* PLACED /d' build/spare/layout/eco.def"
command = "python3 scripts/spares.py reach build/spare/layout/eco.def"
says = "spare reach: FAIL"
needs = ["build/spare/layout/eco.def"]

[[fault]]
name = "spare_outline_rows_removed"
build = "awk '!(/^ROW / && $5 > 100000)' build/spare/layout/eco.def > build/spare/layout/eco.tmp && mv build/spare/layout/eco.tmp build/spare/layout/eco.def"
command = "STAGE=routed DEF=build/spare/layout/eco.def openroad -exit flow/check_floorplan.tcl"
says = "MISS: utilization"
needs = ["build/spare/layout/eco.def"]

[[fault]]
name = "spare_clock_gates_cut"
build = "sed -i 's/[.]GCLK(/.UNUSED(/' build/spare/layout/eco.v"
command = "python3 scripts/gated_share.py build/spare/layout/eco.v"
says = "FAIL gated flop share"
needs = ["build/spare/layout/eco.v"]

# A register of ECO 1 left out of the chain list, with the spare flops counted apart
[[fault]]
name = "spare_chain_list_short"
build = "grep -v 'send_empty' build/spare/layout/scan_chains.txt > build/spare/layout/chains.tmp && mv build/spare/layout/chains.tmp build/spare/layout/scan_chains.txt"
command = "NETLIST=build/spare/layout/eco.v CHAINS=build/spare/layout/scan_chains.txt SCAN_DIR=build/spare/scan_fault tools/scan_shift.sh"
says = "scan-shift: FAIL"
needs = ["build/spare/layout/eco.v", "build/spare/layout/scan_chains.txt"]

# The activity comes from make spare-own-checks, which runs after the sign-off run, so this one
# waits for the release run
[[fault]]
name = "spare_empty_run_at_full_load"
build = "cp build/spare/activity/workload.saif build/spare/activity/empty.saif"
command = "DEF=build/spare/layout/eco.def SPEF=build/spare/layout/eco_slow.spef ACTIVITY_DIR=build/spare/activity openroad -no_init -exit scripts/power_ratio.tcl"
says = "FAIL empty over full load"
needs = ["build/spare/layout/eco.def", "build/spare/layout/eco_slow.spef", "build/spare/activity/workload.saif", "build/spare/activity/empty.saif", "build/spare/activity/onejet.saif"]
release = true
