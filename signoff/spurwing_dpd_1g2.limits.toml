# The 1.2 GHz speed grade: the engine of spurwing_dpd_eco1 (memory depth two, DAC mute) with clk_dp at 1.2 GHz and
# clk_lb at 600 MHz, and the converter interface's port budgets, the latency and every other target of the released level.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# the specification's macro power (1.5 mW a 64x28, 3 mW a macro of the others at 1.0625 GHz), scaled to 1.2 GHz
[power.macro_mw]
fakeram7_64x28 = 1.7
fakeram7_128x64 = 3.4
fakeregfile_128x64 = 3.4
fakeregfile_64x64 = 3.4

[[timing.clock]]
name = ["clk_dp"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.0250]

[[timing.clock]]
name = ["clk_lb"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.0500]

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

# power at the workload: release 1.2's 57.98 mW scaled to the clock, with about 10% for faster cells
[[goal]]
figure = "power_mw"
max = 72.0

# the chip's floorplan keeps 10% over the released outline of 21,341 um2 for this part
[[goal]]
figure = "die_area_um2"
max = 23475
