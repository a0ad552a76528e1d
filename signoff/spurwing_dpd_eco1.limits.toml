# limits of spurwing_dpd, for its first metal-only change
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x28 = 1.5
fakeram7_128x64 = 3.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 3.0

[[timing.clock]]
name = ["clk_dp"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = ["clk_lb"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.0565]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["band_a_*", "band_b_*"]
modes = ["func"]
input_ns = [0.060, 0.470]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [-0.030, 0.420]

[[timing.port]]
name = ["lb_*"]
modes = ["func"]
input_ns = [0.060, 0.850]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_rls_update_cycles"
max = 128

[[goal]]
figure = "bench_output_samples_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 184.248 x 115.830 um, 53% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
min = 21340
max = 21342
