include = "signoff/spurwing_dpd_m3.limits.toml"
design = "designs/spurwing_dpd_m3.json"
related_clocks = [["clk_dp", "clk_lb"]]

# a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/spurwing_dpd_m3/layout"

[files]
synth = "build/spurwing_dpd_m3/synth/spurwing_dpd_m3.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift mode keeps the functional port budgets against scan_clk, and adds the tester's own for the chains
[[timing.port]]
name = ["band_a_*", "band_b_*"]
modes = ["shift"]
input_ns = [0.060, 0.470]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [-0.030, 0.420]

[[timing.port]]
name = ["lb_*"]
modes = ["shift"]
input_ns = [0.060, 0.850]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10.0

# every chain ends in the clk_ring domain, so in functional mode scan_out is a clk_ring output like ring_out
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# checks every clock gate cell from inside dut, which the main bench must not reach into
[[extra_bench]]
top = "spurwing_dpd_tb"
files = [
  "tb/models/fakeram7_64x28.sv",
  "tb/models/fakeram7_128x64.sv",
  "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv",
  "tb/tb_ring_host.sv",
  "tb/tb_scoreboard.sv",
  "tb/tb_pa_model.sv",
  "tb/spurwing_dpd_tb.sv",
  "tb/tb_clock_gate_check.sv"
]
inc = ["tb"]
defines = ["DPD_TOP=spurwing_dpd_m3"]
plusargs = ["+test=retune"]

[[crossing]]
scheme = "reset"
from = ["rst_dp_n", "rst_lb_n", "rst_ring_n"]
to = ["u_engine.u_dp_reset_sync.sync_stage_1", "u_engine.u_lb_reset_sync.sync_stage_1", "u_engine.u_ring_reset_sync.sync_stage_1"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_reg_bridge.ring_req", "u_engine.u_reg_bridge.dp_ack"]
reason = "request and acknowledge of the four-phase register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_dp_reset_sync.sync_stage_2"]
reason = "the clk_dp reset as seen by the ring domain, which refuses accesses while it is set"

[[crossing]]
scheme = "qualified"
from = ["u_engine.u_reg_bridge.ring_held_write", "u_engine.u_reg_bridge.ring_held_addr", "u_engine.u_reg_bridge.ring_held_wdata"]
reason = "held by the ring side while its request is up, and taken on clk_dp only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_engine.u_reg_bridge.dp_held_resp", "u_engine.u_reg_bridge.dp_held_rdata"]
reason = "held by the clk_dp side, with no reset, from its acknowledge until the next request, which the ring side raises only after it has seen the acknowledge fall; taken on clk_ring only after the synchronized acknowledge"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitch puts at each change of clock domain in a chain"

# power at the workload at least 15% below release 1.1's 95.96 mW (run record "Power at the workload, release 1.1")
[[goal]]
figure = "power_mw"
max = 81.5
