include = "signoff/bzura_ns.limits.toml"
design = "eco/eco2.json"
patience = 3

# Release 4.2: release 4.0's part (ECO 2's patched RTL with the reset mend, its bench and cases at
# 693 ps, release 3.0's power measures) implemented afresh in release 4.0's outline long north to south,
# with release 4.0's pins (doc/spec.rst, Release 4.0, Release 4.1 and Release 4.2).
[files]
synth = "build/ns/synth.v"
def = "build/ns/layout/eco.def"
gds = "build/ns/final.gds"

# The start holds release 4.0's outline, rows, macros and pins (scripts/def_pins.py on release 4.0's
# routed DEF), whose pins the floorplan copies.
[frozen]
start = "tests/cases/release40/pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "releases 4.1 and 4.2 are release 4.0's block laid out again with the reset mend of the RTL; the second chip keeps release 4.0's abstract, so the ports, pin shapes, pin order and outline stay, while everything inside the outline is built afresh"

[[mode]]
name = "func"
sdc = ["constraints/bzura_ns.sdc", "constraints/bzura_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bzura_ns.sdc", "constraints/bzura_shift.sdc"]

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
from = ["u_ring.u_fifo.read_gray", "u_ring.u_fifo.write_gray", "u_ring.u_handshake.ring_hold", "u_ring.u_handshake.u_hold_sync.q"]
reason = "Gray-coded FIFO pointers, the ring reset's hold level into the core's configuration path, and that path's reset answered back to the ring side, each into a two-flop synchronizer"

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
# Bump sites on every third M9 strap of each net, about 35 um apart (doc/integration.rst, Release
# 4.0), written by scripts/bump_sources.py from the derivative's final DEF.
sources.VDD = [["M9", 9.84, 19.431], ["M9", 9.84, 53.991], ["M9", 9.84, 88.551], ["M9", 9.84, 123.111], ["M9", 9.84, 157.671], ["M9", 9.84, 192.231], ["M9", 9.84, 226.791], ["M9", 9.84, 261.351], ["M9", 44.4, 19.431], ["M9", 44.4, 53.991], ["M9", 44.4, 88.551], ["M9", 44.4, 123.111], ["M9", 44.4, 157.671], ["M9", 44.4, 192.231], ["M9", 44.4, 226.791], ["M9", 44.4, 261.351], ["M9", 78.96, 19.431], ["M9", 78.96, 53.991], ["M9", 78.96, 88.551], ["M9", 78.96, 123.111], ["M9", 78.96, 157.671], ["M9", 78.96, 192.231], ["M9", 78.96, 226.791], ["M9", 78.96, 261.351], ["M9", 113.52, 19.431], ["M9", 113.52, 53.991], ["M9", 113.52, 88.551], ["M9", 113.52, 123.111], ["M9", 113.52, 157.671], ["M9", 113.52, 192.231], ["M9", 113.52, 226.791], ["M9", 113.52, 261.351]]
sources.VSS = [["M9", 27.12, 36.711], ["M9", 27.12, 71.271], ["M9", 27.12, 105.831], ["M9", 27.12, 140.391], ["M9", 27.12, 174.951], ["M9", 27.12, 209.511], ["M9", 27.12, 244.071], ["M9", 61.68, 36.711], ["M9", 61.68, 71.271], ["M9", 61.68, 105.831], ["M9", 61.68, 140.391], ["M9", 61.68, 174.951], ["M9", 61.68, 209.511], ["M9", 61.68, 244.071], ["M9", 96.24, 36.711], ["M9", 96.24, 71.271], ["M9", 96.24, 105.831], ["M9", 96.24, 140.391], ["M9", 96.24, 174.951], ["M9", 96.24, 209.511], ["M9", 96.24, 244.071], ["M9", 130.8, 36.711], ["M9", 130.8, 71.271], ["M9", 130.8, 105.831], ["M9", 130.8, 140.391], ["M9", 130.8, 174.951], ["M9", 130.8, 209.511], ["M9", 130.8, 244.071]]
