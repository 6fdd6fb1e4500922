kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.693

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.693
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x28 = 0.5

[[goal]]
figure = "bench_jet_interval_cycles"
max = 216

[[goal]]
figure = "die_area_um2"
max = 36300

# standard-cell power on the workload at TT, SRAMs left out, as the
# low-power part's, which this outline carries
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.0
