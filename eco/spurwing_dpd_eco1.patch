diff --git a/model/datapath.py b/model/datapath.py
index d8791a6..c4a64a8 100644
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -141,5 +141,8 @@ def predistort(i, q, valid, tables, set_select=None):
     return saturate(round_shift(sum_i, 12), 16), saturate(round_shift(sum_q, 12), 16)
 
 
-def dac_output(i, q, valid):
+def dac_output(i, q, valid, muted=None):
+    """The DAC output register, which loads a muted line as it loads one whose bands are both invalid."""
+    if muted is not None:
+        valid = valid & ~muted
     return np.where(valid, i, 0), np.where(valid, q, 0), valid
diff --git a/model/registers.py b/model/registers.py
index 257bc7a..173f202 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -26,6 +26,10 @@ TRAIN_CONTINUOUS = 1 << 2
 APPLY = 1 << 0
 P_REINIT = 1 << 1
 HOST_SWAP = 1 << 2
+MUTE = 1 << 3
+UNMUTE = 1 << 4
+
+DAC_MUTED = 1 << 9
 
 FRAME_LENGTH_MINIMUM = 64
 
diff --git a/model/spurwing_model.py b/model/spurwing_model.py
index e961cf4..8af381b 100644
--- a/model/spurwing_model.py
+++ b/model/spurwing_model.py
@@ -43,6 +43,13 @@ def loop_settings(loop_delay_samples, capture_offset=0):
     return total // 4, total % 4
 
 
+def mute_after(muted, data):
+    """DAC_MUTED after a COMMAND write: MUTE alone sets it, UNMUTE clears it, also with MUTE."""
+    if data & reg.UNMUTE:
+        return False
+    return bool(muted or data & reg.MUTE)
+
+
 class Engine:
     def __init__(self, memory_depth=3):
         self.memory_depth = memory_depth
@@ -51,6 +58,8 @@ class Engine:
         self.active_set = 0
         self.swap_pending = False
         self.trainer = Trainer(memory_depth)
+        self.dac_muted = False
+        self.mute_writes = []
 
     # register ring writes
     def write(self, address, data):
@@ -64,6 +73,7 @@ class Engine:
                 self.trainer.initialize(self.registers[reg.TRAINER_PARAMETERS + 1])
             if data & reg.HOST_SWAP:
                 self.swap_pending = True
+            self.dac_muted = mute_after(self.dac_muted, data)
         else:
             self.registers.write(address, data)
 
@@ -71,6 +81,19 @@ class Engine:
         for address, data in writes:
             self.write(address, data)
 
+    def mute_write(self, line, data):
+        """A COMMAND write during a case whose MUTE or UNMUTE first acts on DAC line `line`."""
+        self.mute_writes.append((line, data))
+
+    def muted_lines(self, length):
+        """DAC_MUTED as each DAC line is loaded: the state before the case, then each write from its line on."""
+        muted = np.full(length, self.dac_muted)
+        for line, data in sorted(self.mute_writes, key=lambda write: write[0]):
+            start = min(max(0, line), length)
+            before = muted[start - 1] if start > 0 else self.dac_muted
+            muted[start:] = mute_after(before, data)
+        return muted
+
     def frame_start(self):
         if self.registers.apply_pending:
             self.registers.apply()
@@ -99,7 +122,7 @@ class Engine:
         if not self.pd_enabled():
             tables, set_select = [identity_tables(self.memory_depth)], None
         out_i, out_q = predistort(i, q, valid, tables, set_select)
-        return Dac(*dac_output(out_i, out_q, valid))
+        return Dac(*dac_output(out_i, out_q, valid, self.muted_lines(len(i))))
 
     def run(self, band_a, band_b, length):
         """DAC lines 0 .. length-1 with the active set, for a case whose APPLY is taken at F."""
diff --git a/model/test_mute.py b/model/test_mute.py
new file mode 100644
index 0000000..0650a15
--- /dev/null
+++ b/model/test_mute.py
@@ -0,0 +1,99 @@
+import filecmp
+import sys
+import tempfile
+from pathlib import Path
+
+import numpy as np
+
+MODEL = Path(__file__).resolve().parent
+sys.path.insert(0, str(MODEL))
+
+import gen_cases  # noqa: E402
+import registers as reg  # noqa: E402
+from capture import reference_capture  # noqa: E402
+from datapath import BandStream  # noqa: E402
+from spurwing_model import Engine  # noqa: E402
+
+LINES = 400
+
+
+def random_bands(seed):
+    rng = np.random.default_rng(seed)
+    words = rng.integers(0, 1 << 32, size=(2, LINES), dtype=np.int64)
+    valid = rng.random((2, LINES)) < 0.8
+    return BandStream.from_words(words[0], valid[0]), BandStream.from_words(words[1], valid[1])
+
+
+def passthrough_engine():
+    engine = Engine(2)
+    engine.write_all([(reg.CONTROL, 0), (reg.NCO_A_FREQ, 0x0123_4567), (reg.NCO_B_FREQ, 0xF765_4321),
+                      (reg.PHASE_CLEAR, 3), (reg.COMMAND, reg.APPLY)])
+    return engine
+
+
+def test_command_bits():
+    engine = Engine(2)
+    outcomes = []
+    for data in (reg.MUTE, reg.MUTE, reg.UNMUTE, reg.MUTE | reg.UNMUTE, reg.MUTE, reg.MUTE | reg.UNMUTE,
+                 reg.APPLY, reg.MUTE | reg.APPLY, reg.HOST_SWAP):
+        engine.write(reg.COMMAND, data)
+        outcomes.append(engine.dac_muted)
+    assert outcomes == [True, True, False, False, True, False, False, True, True], outcomes
+
+
+def test_muted_lines():
+    band_a, band_b = random_bands(5)
+    plain = passthrough_engine().run(band_a, band_b, LINES)
+    engine = passthrough_engine()
+    engine.mute_write(100, reg.MUTE)
+    engine.mute_write(180, reg.MUTE | reg.UNMUTE)
+    engine.mute_write(250, reg.MUTE)
+    engine.mute_write(300, reg.UNMUTE)
+    muted = engine.run(band_a, band_b, LINES)
+    window = np.zeros(LINES, dtype=bool)
+    window[100:180] = True
+    window[250:300] = True
+    assert not muted.valid[window].any() and not muted.words()[window].any()
+    assert np.array_equal(muted.valid[~window], plain.valid[~window])
+    assert np.array_equal(muted.words()[~window], plain.words()[~window])
+    assert plain.valid[window].sum() > 100, "too few valid lines under the mute"
+
+
+def test_reference_capture_invalid():
+    band_a, band_b = random_bands(9)
+    engine = passthrough_engine()
+    engine.mute_write(40, reg.MUTE)
+    dac = engine.run(band_a, band_b, LINES)
+    i, q, valid = reference_capture(dac.i, dac.q, dac.valid, 0)
+    assert valid[:40].any() and not valid[40:].any()
+    assert not i[40:].any() and not q[40:].any()
+
+
+# run from the repository root, whose vectors the patched model must still write
+def test_cases_unchanged():
+    cases = Path("tests/cases/depth2")
+    assert cases.is_dir(), "tests/cases/depth2 is not below the working folder"
+    with tempfile.TemporaryDirectory() as folder:
+        gen_cases.main(["--memory-depth", "2", "--out", folder])
+        fresh = sorted(p.relative_to(folder) for p in Path(folder).rglob("*") if p.is_file())
+        assert fresh, "the generator wrote no case"
+        for name in fresh:
+            assert filecmp.cmp(Path(folder) / name, cases / name, shallow=False), f"{name} differs from tests/cases"
+
+
+def main():
+    failed = 0
+    tests = [value for name, value in globals().items() if name.startswith("test_")]
+    for test in tests:
+        try:
+            test()
+            print(f"PASS {test.__name__}")
+        except AssertionError as error:
+            failed += 1
+            print(f"FAIL {test.__name__}: {error}")
+    print(f"{len(tests) - failed} of {len(tests)} passed")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/rtl/dpd_dac_out.sv b/rtl/dpd_dac_out.sv
index 8c81799..2b2c9f8 100644
--- a/rtl/dpd_dac_out.sv
+++ b/rtl/dpd_dac_out.sv
@@ -3,15 +3,17 @@ module dpd_dac_out (
   input  logic        rst,
   input  logic [31:0] output_data,
   input  logic        output_valid,
+  input  logic        mute,
   output logic [31:0] dac_data,
   output logic        dac_valid,
   output logic [31:0] ref_sample,
   output logic        ref_valid
 );
 
-  // the data register clears with the valid bit, in reset too, so that dac_data is 0 whenever dac_valid is 0
+  // the data register clears with the valid bit, in reset and while muted too, so that dac_data is 0 whenever
+  // dac_valid is 0
   always_ff @(posedge clk) begin
-    if (rst || !output_valid) begin
+    if (rst || !output_valid || mute) begin
       dac_data <= '0;
     end else begin
       dac_data <= output_data;
@@ -22,7 +24,7 @@ module dpd_dac_out (
     if (rst) begin
       dac_valid <= 1'b0;
     end else begin
-      dac_valid <= output_valid;
+      dac_valid <= output_valid && !mute;
     end
   end
 
diff --git a/rtl/dpd_reg_file.sv b/rtl/dpd_reg_file.sv
index 6e71228..46ed5b2 100644
--- a/rtl/dpd_reg_file.sv
+++ b/rtl/dpd_reg_file.sv
@@ -26,6 +26,7 @@ module dpd_reg_file #(
   output logic [31:0]      start_phase_b,
 
   output logic             pd_enable,
+  output logic             dac_muted,
   output logic             train_enable,
   output logic             train_continuous,
   output logic             p_reinit,
@@ -325,6 +326,19 @@ module dpd_reg_file #(
     end
   end
 
+  // DAC mute, set by MUTE and cleared by UNMUTE, also when both are written together
+  logic mute_write;
+
+  assign mute_write = write_plain && (addr == ADDR_COMMAND) && (wdata[3] || wdata[4]);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dac_muted <= 1'b0;
+    end else if (mute_write) begin
+      dac_muted <= !wdata[4];
+    end
+  end
+
   // held NCO settings, staged by APPLY
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -380,8 +394,8 @@ module dpd_reg_file #(
   logic [31:0] plain_value;
   logic [31:0] status_value;
 
-  assign status_value = {23'd0, p_ready, owner, !lb_running, overflow, train_busy, apply_pending, swap_pending,
-                         active_set};
+  assign status_value = {22'd0, dac_muted, p_ready, owner, !lb_running, overflow, train_busy, apply_pending,
+                         swap_pending, active_set};
 
   always_comb begin
     case (addr)
diff --git a/rtl/spurwing_dpd.sv b/rtl/spurwing_dpd.sv
index 38f1a18..bd918f2 100644
--- a/rtl/spurwing_dpd.sv
+++ b/rtl/spurwing_dpd.sv
@@ -91,6 +91,7 @@ module spurwing_dpd #(
   logic [31:0]      start_phase_a;
   logic [31:0]      start_phase_b;
   logic             pd_enable;
+  logic             dac_muted;
   logic             train_enable;
   logic             train_continuous;
   logic             p_reinit;
@@ -259,6 +260,7 @@ module spurwing_dpd #(
     .rst          (dp_rst),
     .output_data  (predistorted_data),
     .output_valid (predistorted_valid),
+    .mute         (dac_muted),
     .dac_data     (dac_data),
     .dac_valid    (dac_valid),
     .ref_sample   (ref_sample),
@@ -447,6 +449,7 @@ module spurwing_dpd #(
     .start_phase_a       (start_phase_a),
     .start_phase_b       (start_phase_b),
     .pd_enable           (pd_enable),
+    .dac_muted           (dac_muted),
     .train_enable        (train_enable),
     .train_continuous    (train_continuous),
     .p_reinit            (p_reinit),
diff --git a/tb/spurwing_dpd_tb.sv b/tb/spurwing_dpd_tb.sv
index 94d12f0..97b2135 100644
--- a/tb/spurwing_dpd_tb.sv
+++ b/tb/spurwing_dpd_tb.sv
@@ -50,6 +50,8 @@ module spurwing_dpd_tb;
   localparam logic [31:0] APPLY = 32'h1;
   localparam logic [31:0] P_REINIT = 32'h2;
   localparam logic [31:0] HOST_SWAP = 32'h4;
+  localparam logic [31:0] MUTE = 32'h8;
+  localparam logic [31:0] UNMUTE = 32'h10;
 
   // STATUS fields
   localparam logic [31:0] ACTIVE_SET = 32'h001;
@@ -60,6 +62,7 @@ module spurwing_dpd_tb;
   localparam logic [31:0] LB_IN_RESET = 32'h020;
   localparam logic [31:0] SHADOW_OWNER = 32'h0C0;
   localparam logic [31:0] P_READY = 32'h100;
+  localparam logic [31:0] DAC_MUTED = 32'h200;
 
   localparam int DP_RESET_MIN = 64;
   localparam int LB_RESET_MIN = 16;
@@ -728,6 +731,7 @@ module spurwing_dpd_tb;
       if (address == CONTROL) board.cancel_pd_change();
       if (address == COMMAND && data[0]) board.apply_pending = 0;
       if (address == COMMAND && data[2]) board.swap_pending = 0;
+      if (address == COMMAND && (data[3] || data[4])) board.cancel_mute_change();
       return;
     end
     case (address)
@@ -765,6 +769,7 @@ module spurwing_dpd_tb;
           held_clear = 32'h0;
         end
         if (data[2]) board.schedule_swap(frame);
+        if (data[3] || data[4]) board.change_mute(early, late, !data[4]);
       end
       default: ;
     endcase
@@ -901,13 +906,14 @@ module spurwing_dpd_tb;
   `include "spurwing_dpd_tb_training.svh"
   `include "spurwing_dpd_tb_ring.svh"
   `include "spurwing_dpd_tb_resets.svh"
+  `include "spurwing_dpd_tb_mute.svh"
 
   initial begin
     string name;
     name = "workload";
     void'($value$plusargs("test=%s", name));
     if (name != "workload" && name != "vectors" && name != "retune" && name != "converge" && name != "phases"
-        && name != "gap" && name != "ring" && name != "resets") begin
+        && name != "gap" && name != "ring" && name != "resets" && name != "mute" && name != "mute_training") begin
       fail($sformatf("no run named %s", name));
       finish_run();
     end
diff --git a/tb/spurwing_dpd_tb_mute.svh b/tb/spurwing_dpd_tb_mute.svh
new file mode 100644
index 0000000..a44e955
--- /dev/null
+++ b/tb/spurwing_dpd_tb_mute.svh
@@ -0,0 +1,263 @@
+  // DAC mute: COMMAND.MUTE and COMMAND.UNMUTE, the state in STATUS.DAC_MUTED
+
+  // Every copy of a wait on a task's own variable is evaluated in every time step of every run, so these runs wait
+  // on one variable of the bench.
+  int mute_wait_until = 0;
+
+  task automatic mute_wait(input int target);
+    mute_wait_until = target;
+    wait (cycle >= mute_wait_until);
+  endtask
+
+  // tap 0 near unit gain and tap 1 small, both moving with the bin, so that every sample depends on its table entry
+  function automatic void mute_tables(output logic [31:0] entries[256]);
+    int gain_i;
+    int gain_q;
+    foreach (entries[k]) entries[k] = 32'h0;
+    for (int k = 0; k < 64; k++) begin
+      gain_i = 3600 + 9 * k;
+      gain_q = 250 - 5 * k;
+      entries[k] = {4'h0, gain_i[13:0], gain_q[13:0]};
+      gain_i = -400 + 3 * k;
+      gain_q = 180 - k;
+      entries[64 + k] = {4'h0, gain_i[13:0], gain_q[13:0]};
+    end
+  endfunction
+
+  // one COMMAND write, whose change of the output the scoreboard must see once in its window, then STATUS read back
+  task automatic mute_step(input logic [31:0] command, input bit muted);
+    int switches;
+    bit change;
+    change = board.dac_muted != muted;
+    switches = board.mute_switches;
+    write(COMMAND, command);
+    check(STATUS, muted ? DAC_MUTED : 32'h0, DAC_MUTED);
+    check(COMMAND, 32'h0, 32'hFFFF_FFFF);
+    sync();
+    if (board.mute_switches != switches + int'(change)) begin
+      fail($sformatf("mute: COMMAND %h changed the output %0d times, expected %0d", command,
+                     board.mute_switches - switches, change));
+    end
+    if (change) $display("mute: COMMAND %h acted on the DAC from cycle %0d", command, board.mute_switch_cycle);
+  endtask
+
+  // A write that the scoreboard is not told of, for one that meets a reset or is refused. Its answer is returned.
+  task automatic untracked_command(input logic [31:0] command, input logic [7:0] status, output logic [7:0] answer);
+    ring_op_t op;
+    op = packet(8'h00, WRITE, COMMAND, command);
+    op.expect_status = status;
+    push(op);
+    sync();
+    answer = last_status;
+  endtask
+
+  // A step is a register write (none at address 0), then the COMMAND write with DAC_MUTED after it, then cycles to
+  // wait. STATUS is read 40 cycles after the frame start of either write where its mask is not 0.
+  typedef struct packed {
+    logic [15:0] before_address;
+    logic [31:0] before_data;
+    logic [31:0] before_status;
+    logic [31:0] before_mask;
+    logic [31:0] command;
+    logic        muted;
+    logic [31:0] status;
+    logic [31:0] mask;
+    logic [15:0] hold;
+  } mute_step_t;
+
+  localparam logic [31:0] FRAME_FIELDS = DAC_MUTED | ACTIVE_SET | SWAP_PENDING | APPLY_PENDING;
+  localparam int MUTE_STEPS = 16;
+  localparam mute_step_t MUTE_PLAN[MUTE_STEPS] = '{
+    // MUTE alone sets, UNMUTE or both bits clear, and a bit written again changes nothing
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd300},
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, UNMUTE, 1'b0, 32'h0, 32'h0, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, UNMUTE, 1'b0, 32'h0, 32'h0, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE | UNMUTE, 1'b0, 32'h0, 32'h0, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE | UNMUTE, 1'b0, 32'h0, 32'h0, 16'd0},
+    // PD_ENABLE 0, then PD_ENABLE set while muted
+    '{CONTROL, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd200},
+    '{16'h0, 32'h0, 32'h0, 32'h0, UNMUTE, 1'b0, 32'h0, 32'h0, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd0},
+    '{CONTROL, PD_ENABLE, 32'h0, 32'h0, UNMUTE, 1'b0, 32'h0, 32'h0, 16'd0},
+    // a frame start while muted applies the held NCO settings, with APPLY and MUTE in one write
+    '{16'h0, 32'h0, 32'h0, 32'h0, APPLY | MUTE, 1'b1, DAC_MUTED | ACTIVE_SET, FRAME_FIELDS, 16'd0},
+    '{16'h0, 32'h0, 32'h0, 32'h0, UNMUTE, 1'b0, 32'h0, 32'h0, 16'd300},
+    // a host swap taken while muted, then HOST_SWAP and UNMUTE in one write
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd0},
+    '{COMMAND, HOST_SWAP, DAC_MUTED, FRAME_FIELDS, HOST_SWAP | UNMUTE, 1'b0, ACTIVE_SET, FRAME_FIELDS, 16'd200},
+    '{16'h0, 32'h0, 32'h0, 32'h0, MUTE, 1'b1, 32'h0, 32'h0, 16'd0}
+  };
+
+  // Leads in clk_ring periods from queueing a MUTE to the start of rst_dp_n, three times, then to its end. The ring
+  // side takes a write about 9.2 periods after it is queued, so of the last four two are refused and two done.
+  localparam real RESET_LEADS[7] = '{12.7, 10.4, 8.0, 11.0, 9.9, 8.5, 7.5};
+
+  function automatic int ring_to_dp_cycles(input real periods);
+    return $rtoi(periods * ring_period_ns / period_ns);
+  endfunction
+
+  task automatic run_mute();
+    logic [31:0] entries[256];
+    logic [7:0]  answer;
+    bit          reset_end;
+    bit          taken;
+    int          start;
+    int          done_count;
+    int          refused_count;
+
+    check(STATUS, 32'h0, DAC_MUTED);
+    mute_tables(entries);
+    load_tables(entries);
+    valid_percent = '{100, 100};
+    band_amplitude = 12000;
+    start_checked_traffic(BANDS_RANDOM);
+    set_bands(32'h0123_4567, 32'hF0F0_1234, 32'h0, 32'h4000_0000, 2'b11, 1, 3);
+    write(CONTROL, PD_ENABLE);
+
+    // held until the APPLY of the plan
+    write(NCO_A_FREQ, 32'h0456_789A);
+    write(NCO_B_FREQ, 32'hE987_6543);
+    write(NCO_A_START, 32'h1000_0000);
+    write(NCO_B_START, 32'h2000_0000);
+    write(ALIGN_DELAY, 32'h0000_0052);
+    write(PHASE_CLEAR, 32'h1);
+
+    foreach (MUTE_PLAN[s]) begin
+      if (MUTE_PLAN[s].before_address != 16'h0) write(MUTE_PLAN[s].before_address, MUTE_PLAN[s].before_data);
+      sync();
+      if (MUTE_PLAN[s].before_mask != 0) begin
+        mute_wait(last_frame + 40);
+        check(STATUS, MUTE_PLAN[s].before_status, MUTE_PLAN[s].before_mask);
+      end
+      mute_step(MUTE_PLAN[s].command, MUTE_PLAN[s].muted);
+      if (MUTE_PLAN[s].mask != 0) begin
+        mute_wait(last_frame + 40);
+        check(STATUS, MUTE_PLAN[s].status, MUTE_PLAN[s].mask);
+      end
+      mute_wait(cycle + int'(MUTE_PLAN[s].hold));
+    end
+
+    // MUTE writes that meet the start of rst_dp_n, which clears them whatever their answer and the mute that the plan
+    // left, then ones that meet its end, which mute if they were taken
+    board.check_on = 0;
+    done_count = 0;
+    refused_count = 0;
+    foreach (RESET_LEADS[i]) begin
+      reset_end = i >= 3;
+      start = cycle + 200;
+      push_reset(DP_RESET_MIN, 0, 0, start, -1);
+      mute_wait((reset_end ? start + DP_RESET_MIN : start) - ring_to_dp_cycles(RESET_LEADS[i]));
+      untracked_command(MUTE, ANY_STATUS, answer);
+      forget_settings();
+      if (answer != DONE && answer != REFUSED) fail($sformatf("MUTE against rst_dp_n gave status %h", answer));
+      taken = reset_end && answer == DONE;
+      if (reset_end) begin
+        if (taken) done_count++;
+        else refused_count++;
+      end
+      board.dac_muted = taken;
+      poll(RING_STATUS, 32'h0, 32'h1, 20, 1, 0);
+      check(STATUS, taken ? DAC_MUTED : 32'h0, DAC_MUTED);
+      sync();
+      board.check_on = 1;
+      mute_wait(cycle + 100);
+      mute_step(UNMUTE, 0);
+      board.check_on = 0;
+    end
+    $display("MUTE at the end of rst_dp_n: %0d refused, %0d done", refused_count, done_count);
+    if (refused_count == 0 || done_count == 0) fail("the MUTE writes did not straddle the end of rst_dp_n");
+    board.check_on = 1;
+  endtask
+
+  // captures, a refill and a swap while muted, in once-mode training
+  task automatic run_mute_training();
+    int          frame;
+    int          second;
+    int          expected;
+    int          first_valid;
+    int          last_valid;
+    logic [31:0] value;
+    logic [7:0]  answer;
+    ring_op_t    unmute;
+
+    board.data_known = 0;
+    set_loop(0.10, 0.0, 0.0, 1.0, 0.0, 0);
+    start_training_traffic(100, 9000);
+    // the trainer walks a capture without a valid sample in about 4,000 cycles, inside one frame
+    push_training(0, 0, 8, 32'h0, 8192);
+
+    // a wholly muted capture takes no update, so there is no refill or swap and TRAIN_ENABLE stays set
+    sync();
+    mute_step(MUTE, 1);
+    control_at_frame(TRAIN_ENABLE, frame);
+    mute_wait(frame + 300);
+    if (expected_updates(frame, 0, 0, -1) != 0) fail("mute: the first capture was not wholly muted");
+    poll(STATUS, 32'h0, TRAIN_BUSY, 80, 4, 0);
+    check(UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF);
+    check(TRAIN_COUNT, 32'h0, 32'hFFFF_FFFF);
+    check(STATUS, DAC_MUTED, DAC_MUTED | SWAP_PENDING | SHADOW_OWNER | TRAIN_BUSY);
+    check(CONTROL, TRAIN_ENABLE, 32'h7);
+    sync();
+
+    // The next capture starts at the next frame start. It is unmuted after its start and muted again before its
+    // end, and a longer frame keeps the trainer's swap waiting well after its refill.
+    second = next_frame(cycle);
+    mute_wait(second - ring_to_dp_cycles(9.5));
+
+    // The MUTE follows the UNMUTE without waiting for its answer, because two answered writes are 20 ring periods
+    // apart, 240 cycles of the 256-sample capture at 0.833 ns. Six idle bytes start the MUTE after the UNMUTE's
+    // effect window has closed, as the scoreboard holds one pending mute change.
+    unmute = packet(8'h00, WRITE, COMMAND, UNMUTE);
+    unmute.expect_status = DONE;
+    unmute.timed = 1'b1;
+    unmute.wait_response = 1'b0;
+    unmute.gap = 8'd6;
+    push(unmute);
+    write(COMMAND, MUTE);
+    write(FRAME_LENGTH, 16400);
+    check(STATUS, DAC_MUTED | TRAIN_BUSY, DAC_MUTED | TRAIN_BUSY);
+    sync();
+    mute_wait(second + 300);
+    expected = expected_updates(second, 0, 0, -1);
+    first_valid = -1;
+    last_valid = -1;
+    for (int n = 0; n < 256; n++) begin
+      if (dac_valid_history[(second + n) % HISTORY]) begin
+        if (first_valid < 0) first_valid = n;
+        last_valid = n;
+      end
+    end
+    $display("mute: capture at frame %0d valid from sample %0d to %0d, %0d updates expected", second, first_valid,
+             last_valid, expected);
+    if (first_valid <= 0 || last_valid >= 255) fail("mute: the capture did not start and end muted");
+
+    // while the trainer owns the shadow set, HOST_SWAP with UNMUTE is refused whole
+    poll(STATUS, 32'h40, SHADOW_OWNER, poll_tries(30000), POLL_GAP, 0);
+    untracked_command(HOST_SWAP | UNMUTE, REFUSED, answer);
+    check(STATUS, DAC_MUTED | 32'h40, DAC_MUTED | SHADOW_OWNER);
+    check(CONTROL, TRAIN_ENABLE, 32'h7);
+
+    // the swap is taken while muted, and in once mode it alone clears TRAIN_ENABLE
+    push_wait_count(1, 40000);
+    check(CONTROL, 32'h0, 32'h7);
+    check(STATUS, DAC_MUTED | ACTIVE_SET, DAC_MUTED | ACTIVE_SET | SWAP_PENDING | SHADOW_OWNER);
+    read(UPDATE_COUNT);
+    sync();
+    value = take();
+    if (int'(value) != expected) fail($sformatf("mute: UPDATE_COUNT %0d, expected %0d", value, expected));
+    mute_step(UNMUTE, 0);
+  endtask
+
+  initial if (selected("mute") || selected("mute_training")) begin
+    fresh_start(-1);
+    if (selected("mute")) run_mute();
+    else run_mute_training();
+    mute_wait(cycle + 200);
+    stop_traffic();
+    $display("mute: %0d valid samples muted, %0d changes seen at the DAC, %0d cycles compared, %0d with known data",
+             board.muted_outputs, board.mute_switches, board.checked, board.data_checked);
+    if (board.muted_outputs < 1000) fail("mute: fewer than 1000 valid samples were muted");
+    finish_run();
+  end
diff --git a/tb/tb_scoreboard.sv b/tb/tb_scoreboard.sv
index 69f882c..11e5038 100644
--- a/tb/tb_scoreboard.sv
+++ b/tb/tb_scoreboard.sv
@@ -24,6 +24,10 @@ module tb_scoreboard (
   bit          pd_next = 0;
   int          pd_change_from = -1;
   int          pd_change_to = -1;
+  bit          dac_muted = 0;
+  bit          mute_next = 0;
+  int          mute_change_from = -1;
+  int          mute_change_to = -1;
   int          memory_depth = 2;
   logic [27:0] tables[2][4][64];
   bit          tables_known[2] = '{0, 0};
@@ -36,6 +40,10 @@ module tb_scoreboard (
   int          valid_outputs = 0;
   int          last_reset_edge = -1000000;
   int          first_free_edge = 0;
+  int          muted_outputs = 0;
+  int          mute_switches = 0;
+  int          mute_switch_cycle = -1;
+  bit          mute_switched = 0;
 
   // apply and swap scheduled by the test
   bit          apply_pending = 0;
@@ -64,6 +72,8 @@ module tb_scoreboard (
   int          set_history[HISTORY];
   bit          pd_history[HISTORY];
   bit          pd_known_history[HISTORY];
+  bit          mute_history[HISTORY];
+  bit          mute_known_history[HISTORY];
 
   int          sine_table[256];
 
@@ -89,6 +99,8 @@ module tb_scoreboard (
       set_history[i] = 0;
       pd_history[i] = 0;
       pd_known_history[i] = 1;
+      mute_history[i] = 0;
+      mute_known_history[i] = 1;
     end
   end
 
@@ -164,6 +176,18 @@ module tb_scoreboard (
     pd_change_from = -1;
   endfunction
 
+  // a MUTE or UNMUTE write likewise, where DAC_MUTED is not known
+  function automatic void change_mute(input int from, input int to, input bit value);
+    mute_next = value;
+    mute_change_from = from;
+    mute_change_to = to;
+    mute_switched = 0;
+  endfunction
+
+  function automatic void cancel_mute_change();
+    mute_change_from = -1;
+  endfunction
+
   // composite sample of the band sum behind delay-output edge k, zero when not valid
   function automatic void composite(input int k, output logic valid, output logic [31:0] sample);
     longint sum_i;
@@ -279,6 +303,8 @@ module tb_scoreboard (
       active_set = 0;
       pd_enable = 0;
       pd_change_from = -1;
+      dac_muted = 0;
+      mute_change_from = -1;
     end else begin
       if (apply_pending && k == apply_frame + 1) apply_pending = 0;
       if (swap_pending && k == swap_frame + 1) begin
@@ -297,6 +323,16 @@ module tb_scoreboard (
       end
     end
     pd_history[k & MASK] = pd_enable;
+    mute_known_history[k & MASK] = 1;
+    if (mute_change_from >= 0 && k >= mute_change_from) begin
+      if (k > mute_change_to) begin
+        dac_muted = mute_next;
+        mute_change_from = -1;
+      end else if (mute_next != dac_muted) begin
+        mute_known_history[k & MASK] = 0;
+      end
+    end
+    mute_history[k & MASK] = dac_muted;
 
     if (reset_edge) begin
       expected_valid = 1'b0;
@@ -309,22 +345,67 @@ module tb_scoreboard (
     end
   end
 
-  // the DAC register's value during the cycle
+  // The DAC register's value during the cycle. It loads muted at the edge after DAC_MUTED is set, so the cycle
+  // before this one gives the mute.
   always @(negedge clk_dp) begin
+    bit muted;
+    bit mute_known;
     if (check_on) begin
       checked = checked + 1;
       if (dac_valid === 1'b1) valid_outputs = valid_outputs + 1;
-      if (dac_valid !== expected_valid) begin
-        report("dac_valid", {31'h0, dac_valid}, {31'h0, expected_valid});
-      end else if (expected_data_known && dac_data !== expected_data) begin
-        report("dac_data", dac_data, expected_data);
-      end else if (dac_valid === 1'b0 && dac_data !== 32'h0) begin
-        report("dac_data while not valid", dac_data, 32'h0);
+      muted = mute_history[(cycle - 1) & MASK];
+      mute_known = mute_known_history[(cycle - 1) & MASK];
+      if (!mute_known) begin
+        check_mute_window();
+      end else if (muted) begin
+        if (expected_valid) muted_outputs = muted_outputs + 1;
+        if (dac_valid !== 1'b0) begin
+          report("dac_valid while muted", {31'h0, dac_valid}, 32'h0);
+        end else if (dac_data !== 32'h0) begin
+          report("dac_data while muted", dac_data, 32'h0);
+        end
+      end else begin
+        if (dac_valid !== expected_valid) begin
+          report("dac_valid", {31'h0, dac_valid}, {31'h0, expected_valid});
+        end else if (expected_data_known && dac_data !== expected_data) begin
+          report("dac_data", dac_data, expected_data);
+        end else if (dac_valid === 1'b0 && dac_data !== 32'h0) begin
+          report("dac_data while not valid", dac_data, 32'h0);
+        end
+        if (expected_data_known && expected_valid) data_checked = data_checked + 1;
       end
-      if (expected_data_known && expected_valid) data_checked = data_checked + 1;
     end
   end
 
+  // In a mute window each load is either the sample or a muted load, and the output changes over once.
+  function automatic void check_mute_window();
+    bit seen_muted;
+    if (!expected_valid) begin
+      if (dac_valid !== 1'b0) begin
+        report("dac_valid", {31'h0, dac_valid}, 32'h0);
+      end else if (dac_data !== 32'h0) begin
+        report("dac_data while not valid", dac_data, 32'h0);
+      end
+      return;
+    end
+    seen_muted = dac_valid === 1'b0 && dac_data === 32'h0;
+    if (!seen_muted && dac_valid !== 1'b1) begin
+      report("dac_valid in a mute window", {31'h0, dac_valid}, 32'h1);
+      return;
+    end
+    if (!seen_muted && expected_data_known && dac_data !== expected_data) begin
+      report("dac_data in a mute window", dac_data, expected_data);
+      return;
+    end
+    if (seen_muted == mute_next && !mute_switched) begin
+      mute_switched = 1;
+      mute_switch_cycle = cycle;
+      mute_switches = mute_switches + 1;
+    end else if (seen_muted != mute_next && mute_switched) begin
+      report("DAC mute changed back", {31'h0, seen_muted}, {31'h0, mute_next});
+    end
+  endfunction
+
   function automatic void report(input string what, input logic [31:0] seen, input logic [31:0] expected);
     errors = errors + 1;
     if (errors <= max_reports) begin
