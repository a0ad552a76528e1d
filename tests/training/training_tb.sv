`timescale 1ns / 1ps

// top of the level under test
`ifndef DPD_TOP
`define DPD_TOP spurwing_dpd
`endif

module training_tb;

  localparam logic [15:0] CONTROL = 16'h0010;
  localparam logic [15:0] COMMAND = 16'h0011;
  localparam logic [15:0] STATUS = 16'h0012;
  localparam logic [15:0] FRAME_LENGTH = 16'h0013;
  localparam logic [15:0] CAPTURE_OFFSET = 16'h0014;
  localparam logic [15:0] LOOP_DELAY = 16'h0015;
  localparam logic [15:0] TRAIN_ENERGY_FLOOR = 16'h001B;
  localparam logic [15:0] TRAIN_MIN_UPDATES = 16'h001C;
  localparam logic [15:0] UPDATE_COUNT = 16'h0028;
  localparam logic [15:0] WEIGHT_BASE = 16'h0100;
  localparam logic [15:0] TABLE_BASE = 16'h1000;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] NO_SUCH = 8'h03;

  localparam logic [31:0] TRAIN_ENABLE = 32'h2;
  localparam logic [31:0] TRAIN_CONTINUOUS = 32'h4;
  localparam logic [31:0] P_REINIT = 32'h2;

  localparam logic [31:0] SWAP_PENDING = 32'h002;
  localparam logic [31:0] TRAIN_BUSY = 32'h008;
  localparam logic [31:0] OVERFLOW = 32'h010;
  localparam logic [31:0] LB_IN_RESET = 32'h020;
  localparam logic [31:0] P_READY = 32'h100;

  // register values of the runs, and the trainer's defaults that the expected update uses
  localparam int CAPTURE_OFFSET_VALUE = 40;
  localparam int LOOP_DELAY_VALUE = 72;
  localparam longint LAMBDA_VALUE = 64'h0000_FD71;
  localparam longint P_INIT_VALUE = 64'h0100_0000;
  localparam longint GAIN_I = 8192;
  localparam longint GAIN_Q = 0;

  logic        clk_dp = 1'b0;
  logic        clk_lb = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dp_n = 1'b0;
  logic        rst_lb_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [31:0] band_a_data = 32'h0;
  logic        band_a_valid = 1'b0;
  wire  [31:0] dac_data;
  wire         dac_valid;
  logic [95:0] lb_data = 96'h0;
  logic        lb_valid = 1'b1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

  `DPD_TOP dut (
    .clk_dp         (clk_dp),
    .clk_lb         (clk_lb),
    .clk_ring       (clk_ring),
    .rst_dp_n       (rst_dp_n),
    .rst_lb_n       (rst_lb_n),
    .rst_ring_n     (rst_ring_n),
    .band_a_data    (band_a_data),
    .band_a_valid   (band_a_valid),
    .band_b_data    (32'h0),
    .band_b_valid   (1'b0),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .lb_data        (lb_data),
    .lb_valid       (lb_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  tb_ring_host host (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // clk_lb rises with the even clk_dp edges. clk_ring is held to ten clk_dp cycles, so that a ring access lands in
  // the clk_dp domain in a known cycle, and a test can delay the next ring edge to place an access.
  int cycle = 0;
  bit lb_clock_on = 1'b1;
  int ring_next = 7;
  int ring_fall = -1;

  initial begin
    #1.0;
    forever begin
      cycle = cycle + 1;
      clk_dp = 1'b1;
      if (lb_clock_on) clk_lb = (cycle % 2) == 0;
      #0.3;
      if (cycle == ring_next) begin
        ring_fall = cycle + 5;
        ring_next = cycle + 10;
        clk_ring = 1'b1;
      end else if (cycle == ring_fall) begin
        clk_ring = 1'b0;
      end
      #0.2;
      clk_dp = 1'b0;
      #0.5;
    end
  end

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string reason);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, reason);
  endfunction

  function automatic void expect_value(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted) fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
  endfunction

  // ring host: one packet at a time, each answer awaited
  logic [7:0] ring_bytes[$];

  always @(posedge clk_ring) begin
    #0.1;
    if (ring_bytes.size() != 0) begin
      ring_in_frame = 1'b1;
      ring_in_data = ring_bytes.pop_front();
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  // the first byte is captured at the ring edge in clk_dp cycle `edge_cycle`, or at the next edge for -1
  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             input int edge_cycle, output logic [31:0] value, output logic [7:0] status);
    logic [7:0] bytes[$];
    int         length;
    int         waited;
    if (edge_cycle >= 0) begin
      wait (cycle >= edge_cycle - 19);
    end
    @(posedge clk_ring);
    if (edge_cycle >= 0) begin
      if (edge_cycle < cycle + 10) fail($sformatf("ring access placed at cycle %0d, too close", edge_cycle));
      ring_next = edge_cycle;
    end
    ring_bytes = '{8'h00, command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0],
                   8'h00};
    waited = 0;
    while (host.rx_lengths.size() == 0 && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
    // gap byte before the next packet
    @(posedge clk_ring);
    value = 32'h0;
    status = 8'hEE;
    if (host.rx_lengths.size() == 0) begin
      fail($sformatf("ring: no answer to command %h at %h", command, address));
      return;
    end
    length = host.rx_lengths.pop_front();
    void'(host.rx_first_cycle.pop_front());
    bytes.delete();
    repeat (length) bytes.push_back(host.rx_bytes.pop_front());
    if (length != 9 || bytes[0] != 8'hFF || bytes[1] != command || bytes[2] != address[15:8]
        || bytes[3] != address[7:0]) begin
      fail($sformatf("ring: malformed answer of %0d bytes to command %h at %h", length, command, address));
      return;
    end
    value = {bytes[4], bytes[5], bytes[6], bytes[7]};
    status = bytes[8];
  endtask

  task automatic write_at(input logic [15:0] address, input logic [31:0] data, input int edge_cycle);
    logic [31:0] value;
    logic [7:0]  status;
    ring_access(WRITE, address, data, edge_cycle, value, status);
    if (status != DONE) fail($sformatf("write of %h to %h gave status %h", data, address, status));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    write_at(address, data, -1);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_access(READ, address, 32'h0, -1, value, status);
    if (status != DONE) fail($sformatf("read of %h gave status %h", address, status));
  endtask

  task automatic check(input string what, input logic [15:0] address, input logic [31:0] wanted,
                       input logic [31:0] mask);
    logic [31:0] value;
    read(address, value);
    checks++;
    if ((value & mask) != (wanted & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under %h", what, address, value, wanted, mask));
    end
  endtask

  task automatic poll(input string what, input logic [15:0] address, input logic [31:0] wanted,
                      input logic [31:0] mask, input int tries);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      read(address, value);
      if ((value & mask) == (wanted & mask)) return;
    end
    fail($sformatf("%s: register %h still reads %h, waited for %h under %h", what, address, value, wanted, mask));
  endtask

  // band A and loopback stimulus, driven mid-cycle for the next edge
  bit          band_random = 1'b0;
  int          marked_edge = -1;
  logic [95:0] lb_words[int];

  function automatic logic [31:0] random_sample(input int amplitude);
    int i;
    int q;
    i = int'($urandom_range(2 * amplitude)) - amplitude;
    q = int'($urandom_range(2 * amplitude)) - amplitude;
    return {i[15:0], q[15:0]};
  endfunction

  always @(negedge clk_dp) begin
    band_a_valid = band_random || (cycle + 1 == marked_edge);
    band_a_data = band_a_valid ? random_sample(12000) : 32'h0;
    if ((cycle + 1) % 2 == 0) begin
      lb_data = {$urandom(), $urandom(), $urandom()};
      lb_words[cycle + 1] = lb_data;
    end
  end

  // cycles of interest in the clk_dp domain
  int reinit_cycle = -1;
  bit reinit_on_frame = 1'b0;
  int capture_starts[$];
  int dac_valid_count = 0;
  int dac_valid_last = -1;
  logic [31:0] dac_value_last;

  always @(negedge clk_dp) begin
    if (dut.p_reinit === 1'b1) begin
      reinit_cycle = cycle;
      reinit_on_frame = dut.frame_start === 1'b1;
    end
    if (dut.cap_start === 1'b1) capture_starts.push_back(cycle);
    if (dac_valid === 1'b1) begin
      dac_valid_count++;
      dac_valid_last = cycle;
      dac_value_last = dac_data;
    end
  end

  int frame_last = -1;

  always @(negedge clk_dp) begin
    if (dut.frame_start === 1'b1) frame_last = cycle;
  end

  // expected RLS update from the initial state, in the trainer specification's arithmetic
  function automatic longint rnd(input longint x, input int k);
    return (x + (64'sd1 <<< (k - 1))) >>> k;
  endfunction

  function automatic longint sat(input longint x, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (x > high) return high;
    if (x < -high - 1) return -high - 1;
    return x;
  endfunction

  task automatic reciprocal(input longint x, output longint rm, output int exponent);
    int     b;
    longint mantissa;
    longint k;
    longint seed;
    longint t;
    b = 62;
    while (b > 0 && x[b] == 1'b0) b--;
    exponent = b - 20;
    mantissa = b <= 23 ? x <<< (23 - b) : x >>> (b - 23);
    k = (mantissa >>> 16) & 64'h7F;
    seed = (2 * 262144 + 257 + 2 * k) / (2 * (257 + 2 * k));
    t = rnd(mantissa * seed, 17);
    rm = rnd(seed * ((64'sd1 <<< 17) - t), 10);
  endtask

  int          memory_depth = 0;
  longint      expected_re[12];
  longint      expected_im[12];

  // weights after one update from reference sample `marked` and the loopback words of the capture at `frame`
  task automatic expected_weights(input int frame, input int marked, input logic [31:0] reference);
    int          size;
    longint      u_re[12];
    longint      u_im[12];
    longint      g_re[12];
    longint      g_im[12];
    longint      d_re;
    longint      d_im;
    longint      e_re;
    longint      e_im;
    longint      alpha;
    longint      rm;
    longint      inverse_lambda;
    longint      q_re;
    longint      q_im;
    int          exponent;
    int          unused;
    int          sample;
    logic [95:0] word;
    logic [23:0] packed_sample;
    longint      l_re;
    longint      l_im;
    longint      y_re;
    longint      y_im;
    longint      power;
    size = 3 * memory_depth;

    // regressor from loopback samples 2n, 2n - 2, ... of this capture's own words
    for (int m = 0; m < memory_depth; m++) begin
      sample = 2 * (marked - m);
      word = lb_words[frame + 2 + 2 * LOOP_DELAY_VALUE + 2 * (sample / 4)];
      packed_sample = word[24 * (sample % 4) +: 24];
      l_re = longint'($signed(packed_sample[23:12]));
      l_im = longint'($signed(packed_sample[11:0]));
      y_re = sat(rnd(l_re * GAIN_I - l_im * GAIN_Q, 9), 18);
      y_im = sat(rnd(l_re * GAIN_Q + l_im * GAIN_I, 9), 18);
      power = rnd(y_re * y_re + y_im * y_im, 15);
      if (power > (64'sd1 <<< 17) - 1) power = (64'sd1 <<< 17) - 1;
      u_re[3 * m] = y_re;
      u_im[3 * m] = y_im;
      u_re[3 * m + 1] = sat(rnd(y_re * power, 15), 18);
      u_im[3 * m + 1] = sat(rnd(y_im * power, 15), 18);
      u_re[3 * m + 2] = sat(rnd(u_re[3 * m + 1] * power, 15), 18);
      u_im[3 * m + 2] = sat(rnd(u_im[3 * m + 1] * power, 15), 18);
    end

    // pass 1 with P = P_INIT I and w = e0
    d_re = longint'($signed(reference[31:16]));
    d_im = longint'($signed(reference[15:0]));
    for (int i = 0; i < size; i++) begin
      g_re[i] = sat(rnd(P_INIT_VALUE * u_re[i], 15), 32);
      g_im[i] = sat(rnd(P_INIT_VALUE * u_im[i], 15), 32);
    end
    e_re = sat(rnd((d_re <<< 9) - rnd((64'sd1 <<< 28) * u_re[0], 19), 8), 18);
    e_im = sat(rnd((d_im <<< 9) - rnd((64'sd1 <<< 28) * u_im[0], 19), 8), 18);

    // pass 2
    alpha = 0;
    for (int i = 0; i < size; i++) alpha += rnd(u_re[i] * g_re[i] + u_im[i] * g_im[i], 15);
    if (alpha < 0) alpha = 0;
    reciprocal(16 * LAMBDA_VALUE, inverse_lambda, unused);
    reciprocal(16 * LAMBDA_VALUE + alpha, rm, exponent);
    q_re = sat(rnd(e_re * rm, 16), 18);
    q_im = sat(rnd(-e_im * rm, 16), 18);

    // pass 3, weights only
    for (int i = 0; i < size; i++) begin
      expected_re[i] = sat((i == 0 ? 64'sd1 <<< 28 : 0) + rnd(g_re[i] * q_re - g_im[i] * q_im, 8 + exponent), 32);
      expected_im[i] = sat(rnd(g_re[i] * q_im + g_im[i] * q_re, 8 + exponent), 32);
    end
  endtask

  task automatic check_weights(input string what);
    logic [31:0] value;
    for (int i = 0; i < 3 * memory_depth; i++) begin
      read(WEIGHT_BASE + 16'(2 * i), value);
      expect_value($sformatf("%s: WEIGHT_I[%0d]", what, i), longint'($signed(value)), expected_re[i]);
      read(WEIGHT_BASE + 16'(2 * i + 1), value);
      expect_value($sformatf("%s: WEIGHT_Q[%0d]", what, i), longint'($signed(value)), expected_im[i]);
    end
  endtask

  // write landing: clk_dp cycles from the ring edge of the first byte to the cycle of the register's effect
  int write_latency = -1;

  task automatic find_write_latency();
    int edge_cycle;
    edge_cycle = cycle + 40;
    reinit_cycle = -1;
    write_at(COMMAND, P_REINIT, edge_cycle);
    if (reinit_cycle < 0) begin
      fail("P_REINIT never reached the trainer");
      return;
    end
    write_latency = reinit_cycle - edge_cycle;
    $display("a write lands %0d clk_dp cycles after its first ring edge", write_latency);
    poll("P initialization", STATUS, P_READY, P_READY, 10);
  endtask

  // a write that lands two cycles after a frame start of length 64, so that the next frame start is 62 cycles on
  task automatic write_after_frame(input logic [15:0] address, input logic [31:0] data);
    int target;
    wait (frame_last > cycle - 64);
    target = frame_last + 2 + 64 * ((write_latency + 40) / 64 + 1);
    write_at(address, data, target - write_latency);
  endtask

  task automatic find_memory_depth();
    logic [31:0] value;
    logic [7:0]  status;
    memory_depth = 0;
    for (int m = 0; m < 5; m++) begin
      ring_access(READ, TABLE_BASE + 16'(64 * m), 32'h0, -1, value, status);
      if (status == DONE) memory_depth = m + 1;
    end
    $display("memory depth %0d", memory_depth);
    if (memory_depth < 2 || memory_depth > 4) fail($sformatf("memory depth %0d from the table window", memory_depth));
  endtask

  // the training cycle of the capture at `frame`, whose reference sample `marked` holds the one valid band sample
  task automatic marked_cycle(input string what, input int frame, input int marked);
    int          updates;
    logic [31:0] value;
    marked_edge = frame + CAPTURE_OFFSET_VALUE + marked - 15;
    dac_valid_count = 0;

    // the cycle in progress ends with its swap, and no capture follows
    write(CONTROL, 32'h0);
    poll($sformatf("%s: end of the cycle", what), STATUS, 32'h0, TRAIN_BUSY | SWAP_PENDING, 200);
    if (dac_valid_count != 1 || dac_valid_last != frame + CAPTURE_OFFSET_VALUE + marked) begin
      fail($sformatf("%s: %0d valid DAC samples, the last in cycle %0d, expected one in cycle %0d", what,
                     dac_valid_count, dac_valid_last, frame + CAPTURE_OFFSET_VALUE + marked));
    end
    read(UPDATE_COUNT, value);
    updates = int'(value);
    $display("%s: capture at F1 = %0d, UPDATE_COUNT %0d", what, frame, updates);
    expect_value($sformatf("%s: UPDATE_COUNT", what), updates, 1);
    check($sformatf("%s: OVERFLOW", what), STATUS, 32'h0, OVERFLOW);
    expected_weights(frame, marked, dac_value_last);
    check_weights(what);
  endtask

  // P_REINIT `offset` cycles after the frame start F0 of a capture, then the next capture at F1
  task automatic reinit_during_capture(input int offset);
    string what;
    int    frame;
    int    first;
    what = $sformatf("P_REINIT at F0 + %0d", offset);
    write(COMMAND, P_REINIT);
    poll(what, STATUS, P_READY, P_READY | TRAIN_BUSY, 10);
    capture_starts.delete();
    write_after_frame(CONTROL, TRAIN_ENABLE | TRAIN_CONTINUOUS);
    wait (capture_starts.size() != 0);
    first = capture_starts[0];
    reinit_cycle = -1;
    write_at(COMMAND, P_REINIT, first + offset - write_latency);
    if (reinit_cycle != first + offset) begin
      fail($sformatf("%s: P_REINIT landed at F0 + %0d", what, reinit_cycle - first));
    end
    wait (capture_starts.size() > 1 && capture_starts[$] > reinit_cycle);
    frame = capture_starts[$];
    $display("%s: F0 = %0d, F1 = F0 + %0d", what, first, frame - first);
    if (frame - first >= 400) fail($sformatf("%s: F1 at F0 + %0d, not before F0 + 400", what, frame - first));
    marked_cycle(what, frame, 100);
  endtask

  // P_REINIT in the frame-start cycle of a capture start. clk_lb is held in reset until shortly before
  // that frame, so that no capture starts ahead of it and the write can be placed on it.
  task automatic reinit_at_frame_start();
    string what;
    int    frame;
    int    target;
    int    release_cycle;
    what = "P_REINIT at F0";
    write(COMMAND, P_REINIT);
    poll(what, STATUS, P_READY, P_READY | TRAIN_BUSY, 10);
    rst_lb_n = 1'b0;
    repeat (40) @(posedge clk_dp);
    write(CONTROL, TRAIN_ENABLE | TRAIN_CONTINUOUS);

    // frames fall every 64 cycles here; take one far enough ahead for the write, on a coincident cycle
    wait (frame_last > cycle - 64);
    target = frame_last + 64 * ((write_latency + 60) / 64 + 2);
    if (target % 2 != 0) target++;
    release_cycle = target - 48;
    capture_starts.delete();
    reinit_cycle = -1;
    fork
      write_at(COMMAND, P_REINIT, target - write_latency);
      begin
        wait (cycle >= release_cycle);
        @(negedge clk_lb);
        rst_lb_n = 1'b1;
      end
    join
    if (reinit_cycle != target || !reinit_on_frame) begin
      fail($sformatf("%s: P_REINIT landed in cycle %0d, frame start planned in %0d", what, reinit_cycle, target));
    end
    wait (capture_starts.size() != 0 && capture_starts[$] > reinit_cycle);
    frame = capture_starts[$];
    $display("%s: F0 = %0d, F1 = F0 + %0d", what, target, frame - target);

    // a capture from F0 would hold reference samples 64 to 255 of F1's, taken in the same cycles with the same
    // loopback words, so the marked sample is one that only F1's capture holds
    marked_cycle(what, frame, 230);
  endtask

  // UPDATE_COUNT across frame starts while clk_lb is seen in reset
  task automatic count_held(input bit stop_clock);
    string       what;
    int          updates;
    int          frames;
    int          busy_end;
    logic [31:0] value;
    what = stop_clock ? "clk_lb stopped" : "rst_lb_n held";

    // one whole cycle with valid band data in every cycle
    wait (dut.train_busy === 1'b1);
    wait (dut.train_busy === 1'b0);
    busy_end = cycle;

    // clk_lb leaves before the next capture, a frame after the swap
    if (stop_clock) begin
      @(negedge clk_lb);
      lb_clock_on = 1'b0;
    end else begin
      rst_lb_n = 1'b0;
    end
    repeat (20) @(posedge clk_dp);
    if (dut.train_busy !== 1'b0 || (capture_starts.size() != 0 && capture_starts[$] > busy_end)) begin
      fail($sformatf("%s: a capture started before clk_lb was seen in reset", what));
    end
    read(UPDATE_COUNT, value);
    updates = int'(value);
    $display("%s: the cycle before took %0d updates", what, updates);
    expect_value($sformatf("%s: UPDATE_COUNT before", what), updates, 255);
    check($sformatf("%s: LB_IN_RESET", what), STATUS, LB_IN_RESET, LB_IN_RESET | OVERFLOW | TRAIN_BUSY);

    // several frame starts in reset
    frames = 0;
    for (int i = 0; i < 6; i++) begin
      @(posedge dut.frame_start);
      frames++;
      read(UPDATE_COUNT, value);
      expect_value($sformatf("%s: UPDATE_COUNT after frame start %0d", what, frames), longint'(value), updates);
    end
    check($sformatf("%s: LB_IN_RESET at the end", what), STATUS, LB_IN_RESET, LB_IN_RESET | TRAIN_BUSY);

    // and a capture starts again once clk_lb runs
    capture_starts.delete();
    if (stop_clock) lb_clock_on = 1'b1;
    else rst_lb_n = 1'b1;
    poll($sformatf("%s: capture after clk_lb returns", what), STATUS, TRAIN_BUSY, TRAIN_BUSY | LB_IN_RESET, 30);
  endtask

  initial begin
    int offsets[5];
    offsets = '{170, 181, 190, 199, 210};
    host.monitor_on = 1;
    repeat (80) @(posedge clk_dp);
    rst_ring_n = 1'b1;
    rst_lb_n = 1'b1;
    rst_dp_n = 1'b1;
    repeat (100) @(posedge clk_dp);

    find_memory_depth();
    write(FRAME_LENGTH, 32'd64);
    write(CAPTURE_OFFSET, CAPTURE_OFFSET_VALUE);
    write(LOOP_DELAY, LOOP_DELAY_VALUE);
    write(TRAIN_MIN_UPDATES, 32'd0);
    write(TRAIN_ENERGY_FLOOR, 32'd1);
    find_write_latency();

    // P_REINIT during a capture
    foreach (offsets[i]) reinit_during_capture(offsets[i]);
    reinit_at_frame_start();

    // frame starts while clk_lb is seen in reset
    write(COMMAND, P_REINIT);
    write(FRAME_LENGTH, 32'd256);
    poll("before the updates", STATUS, P_READY, P_READY | TRAIN_BUSY, 10);
    band_random = 1'b1;
    capture_starts.delete();
    write(CONTROL, TRAIN_ENABLE | TRAIN_CONTINUOUS);
    count_held(1'b0);
    count_held(1'b1);

    checks++;
    if (host.errors != 0) fail($sformatf("%0d errors at the ring output", host.errors));
    if (errors == 0) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle >= 400000);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
