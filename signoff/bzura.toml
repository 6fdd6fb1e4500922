include = "signoff/bzura.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bzura/synth.v"
def = "build/bzura/6_final.def"
gds = "build/bzura/final.gds"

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
