include = "signoff/bzura_lp.limits.toml"
design = "eco/eco2.json"
patience = 3

# Release 3.0, the low-power part: release 1.3's function (ECO 2's patched RTL, its bench and cases at
# 693 ps) implemented afresh from synthesis at 693 ps in release 1.0's die, with its pins, for power
# (doc/spec.rst, Release 3.0).
[files]
synth = "build/lp/synth.v"
def = "build/lp/layout/eco.def"
gds = "build/lp/final.gds"

# A drop-in for release 1.3: the same outline, ports, pins and pin order. Everything inside the
# outline is built afresh, so nothing else is kept.
[frozen]
start = "build/eco2/layout/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 replaces release 1.3 in the same place on the chip, so its outline, ports, pins and pin order are release 1.3's, while the cells, macros inside the outline, clock tree and wiring are built afresh at 0.693 ns for power"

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
