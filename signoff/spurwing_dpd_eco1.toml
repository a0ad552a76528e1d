include = "signoff/spurwing_dpd_eco1.limits.toml"
design = "eco/spurwing_dpd_eco1.json"
related_clocks = [["clk_dp", "clk_lb"]]

# The reference is release 1.2's synthesized netlist with the next-state logic of the changed registers taken from a
# synthesis of the patched RTL (make eco-synth); the layout is the change of release 1.2's final layout.
[files]
synth = "build/spurwing_dpd_eco1/synth/spurwing_dpd.v"
def = "build/spurwing_dpd_eco1/layout/final.def"
gds = "build/spurwing_dpd_eco1/layout/final.gds"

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

# the locked testbench of release 1.2 as it stands, with its vectors and every run, on the changed design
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
  "tb/spurwing_dpd_tb.sv"
]
inc = ["tb"]
plusargs = ["+test=workload", "+test=vectors", "+test=retune", "+test=converge", "+test=phases", "+test=gap",
            "+test=ring", "+test=resets"]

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
plusargs = ["+test=retune"]

[[crossing]]
scheme = "reset"
from = ["rst_dp_n", "rst_lb_n", "rst_ring_n"]
to = ["u_dp_reset_sync.sync_stage_1", "u_lb_reset_sync.sync_stage_1", "u_ring_reset_sync.sync_stage_1"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ring_req", "u_reg_bridge.dp_ack"]
reason = "request and acknowledge of the four-phase register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_dp_reset_sync.sync_stage_2"]
reason = "the clk_dp reset as seen by the ring domain, which refuses accesses while it is set"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ring_held_write", "u_reg_bridge.ring_held_addr", "u_reg_bridge.ring_held_wdata"]
reason = "held by the ring side while its request is up, and taken on clk_dp only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.dp_held_resp", "u_reg_bridge.dp_held_rdata"]
reason = "held by the clk_dp side while its acknowledge is up, and taken on clk_ring only after the synchronized acknowledge"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitch puts at each change of clock domain in a chain"

# power at the workload within the released level's goal, 15% below release 1.1's 82.25 mW
[[goal]]
figure = "power_mw"
max = 69.9

# The start is release 1.2's final layout of spurwing_dpd as make rebuilds it, held to its committed digest. The
# change may draw on M1 to M4 and the cuts V1 to V3; the layers from V4 up keep release 1.2's masks.
[frozen]
start = "build/spurwing_dpd/layout/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
except = ["spare_3_dffhqnx1_0"]
reason = "the DAC_MUTED register, a spare flop whose clock pin joins the free-running clk_dp leaf of the DAC output registers, the one sink that the change adds to the tree"

# the rebuilt start equals the layout of release 1.2
[[rebuilt]]
committed = "eco/spurwing_dpd_release_1_2.digest"
built = "build/spurwing_dpd_eco1/layout/start.digest"

# a metal-only change: no cell added, removed, moved or resized, and only the change's own nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23
