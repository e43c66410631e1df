kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# ring and cluster budgets keep their share of the period (380 and 340 ps at 847 ps)
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.359]
output_ns = [0.0, 0.359]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cluster_*"
modes = ["func"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

# macro power of the 847 ps figures, scaled with the clock rate
[power]
macro_mw.fakeram7_256x256 = 4.24
macro_mw.fakeregfile_64x64 = 1.06

[[goal]]
figure = "bench_snoops_per_kcycle"
min = 1980

[[goal]]
figure = "bench_decision_latency_cycles"
max = 8

# revision A's outline (die 300.24 x 187.92 um), so the grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 56422
