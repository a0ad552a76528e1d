`timescale 1ns / 1ps

// top of the level under test
`ifndef DPD_TOP
`define DPD_TOP spurwing_dpd
`endif

module spurwing_dpd_tb;

  // register map
  localparam logic [15:0] RING_ID = 16'h0000;
  localparam logic [15:0] RING_SCRATCH = 16'h0001;
  localparam logic [15:0] RING_STATUS = 16'h0002;
  localparam logic [15:0] CONTROL = 16'h0010;
  localparam logic [15:0] COMMAND = 16'h0011;
  localparam logic [15:0] STATUS = 16'h0012;
  localparam logic [15:0] FRAME_LENGTH = 16'h0013;
  localparam logic [15:0] CAPTURE_OFFSET = 16'h0014;
  localparam logic [15:0] LOOP_DELAY = 16'h0015;
  localparam logic [15:0] DECIMATION_PHASE = 16'h0016;
  localparam logic [15:0] LOOP_GAIN = 16'h0017;
  localparam logic [15:0] TRAIN_LAMBDA = 16'h0018;
  localparam logic [15:0] TRAIN_P_INIT = 16'h0019;
  localparam logic [15:0] TRAIN_P_CEILING = 16'h001A;
  localparam logic [15:0] TRAIN_ENERGY_FLOOR = 16'h001B;
  localparam logic [15:0] TRAIN_MIN_UPDATES = 16'h001C;
  localparam logic [15:0] NCO_A_FREQ = 16'h0020;
  localparam logic [15:0] NCO_A_START = 16'h0021;
  localparam logic [15:0] NCO_B_FREQ = 16'h0022;
  localparam logic [15:0] NCO_B_START = 16'h0023;
  localparam logic [15:0] ALIGN_DELAY = 16'h0024;
  localparam logic [15:0] PHASE_CLEAR = 16'h0025;
  localparam logic [15:0] UPDATE_COUNT = 16'h0028;
  localparam logic [15:0] TRAIN_COUNT = 16'h0029;
  localparam logic [15:0] UPDATE_INTERVAL_MAX = 16'h002A;
  localparam logic [15:0] WEIGHT_BASE = 16'h0100;
  localparam logic [15:0] TABLE_BASE = 16'h1000;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] NO_SUCH = 8'h03;
  localparam logic [7:0] ANY_STATUS = 8'hFF;

  localparam logic [31:0] PD_ENABLE = 32'h1;
  localparam logic [31:0] TRAIN_ENABLE = 32'h2;
  localparam logic [31:0] TRAIN_CONTINUOUS = 32'h4;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] P_REINIT = 32'h2;
  localparam logic [31:0] HOST_SWAP = 32'h4;

  // STATUS fields
  localparam logic [31:0] ACTIVE_SET = 32'h001;
  localparam logic [31:0] SWAP_PENDING = 32'h002;
  localparam logic [31:0] APPLY_PENDING = 32'h004;
  localparam logic [31:0] TRAIN_BUSY = 32'h008;
  localparam logic [31:0] OVERFLOW = 32'h010;
  localparam logic [31:0] LB_IN_RESET = 32'h020;
  localparam logic [31:0] SHADOW_OWNER = 32'h0C0;
  localparam logic [31:0] P_READY = 32'h100;

  localparam int DP_RESET_MIN = 64;
  localparam int LB_RESET_MIN = 16;
  localparam int RING_RESET_MIN = 4;

  // band stimulus modes
  localparam int BANDS_IDLE = 0;
  localparam int BANDS_RANDOM = 1;
  localparam int BANDS_VECTOR = 2;
  localparam int BANDS_TONE = 3;
  localparam int BANDS_CORNER = 4;
  localparam int BANDS_MARKER = 5;

  localparam int VECTOR_LINES = 4096;
  localparam int HISTORY = 4096;

  logic        clk_dp = 1'b0;
  logic        clk_lb = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dp_n = 1'b1;
  logic        rst_lb_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [31:0] band_a_data = 32'h0;
  logic        band_a_valid = 1'b0;
  logic [31:0] band_b_data = 32'h0;
  logic        band_b_valid = 1'b0;
  wire  [31:0] dac_data;
  wire         dac_valid;
  wire  [95:0] lb_data;
  wire         lb_valid;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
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
    .band_b_data    (band_b_data),
    .band_b_valid   (band_b_valid),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .lb_data        (lb_data),
    .lb_valid       (lb_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int cycle = 0;

  tb_ring_host host (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  tb_scoreboard board (
    .clk_dp       (clk_dp),
    .rst_dp_n     (rst_dp_n),
    .cycle        (cycle),
    .band_a_data  (band_a_data),
    .band_a_valid (band_a_valid),
    .band_b_data  (band_b_data),
    .band_b_valid (band_b_valid),
    .dac_data     (dac_data),
    .dac_valid    (dac_valid)
  );

  tb_pa_model amplifier (
    .clk_dp    (clk_dp),
    .clk_lb    (clk_lb),
    .cycle     (cycle),
    .dac_data  (dac_data),
    .dac_valid (dac_valid),
    .lb_data   (lb_data),
    .lb_valid  (lb_valid)
  );

  // clocks: clk_lb rises with the even-numbered clk_dp edges
  real period_ns = 0.941;
  real ring_period_ns = 10.0;
  real dp_high = 0.47;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    dp_high = $floor(period_ns * 500.0) / 1000.0;
    #(2.0);
    forever begin
      cycle = cycle + 1;
      clk_dp = 1'b1;
      clk_lb = (cycle % 2) == 0;
      #(dp_high);
      clk_dp = 1'b0;
      #(period_ns - dp_high);
    end
  end

  initial begin
    #(3.3);
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  function automatic bit coincident(input int edge_number);
    return (edge_number % 2) == 0;
  endfunction

  // run selection, failures and the watchdog
  string test_name = "workload";
  int    errors = 0;
  int    watchdog_cycles = 1000000;

  function automatic bit selected(input string name);
    string wanted;
    wanted = "workload";
    void'($value$plusargs("test=%s", wanted));
    return wanted == name;
  endfunction

  function automatic void fail(input string reason);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, reason);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + host.errors + board.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, ring %0d, scoreboard %0d)", total, errors, host.errors,
               board.errors);
    end
    $finish;
  endfunction

  initial begin
    int limit;
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    limit = watchdog_cycles;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog after %0d clk_dp cycles in test %s", cycle, test_name);
    $finish;
  end

  // resets: one process asserts the chosen pins together and releases each after its own count of edges
  bit reset_busy = 0;
  int reset_at = -1;
  int reset_dp_edges = 0;
  int reset_lb_edges = 0;
  int reset_ring_edges = 0;
  int reset_parity = -1;
  int dp_fall = -1000000;
  int dp_release = -1000000;
  int lb_fall = -1000000;
  int lb_release = -1000000;
  int ring_release = -1000000;

  always begin
    wait (reset_busy);
    @(negedge clk_dp);
    while (reset_at >= 0 && cycle < reset_at - 1) @(negedge clk_dp);
    if (reset_dp_edges > 0) begin
      rst_dp_n = 1'b0;
      dp_fall = cycle + 1;
    end
    if (reset_lb_edges > 0) begin
      rst_lb_n = 1'b0;
      lb_fall = cycle + 1;
    end
    if (reset_ring_edges > 0) rst_ring_n = 1'b0;
    fork
      if (reset_dp_edges > 0) begin
        repeat (reset_dp_edges) @(negedge clk_dp);
        // the first cycle out of reset, release edge plus two, gets the asked parity
        if (reset_parity >= 0 && ((cycle + 3) % 2) != reset_parity) @(negedge clk_dp);
        rst_dp_n = 1'b1;
        dp_release = cycle + 1;
      end
      if (reset_lb_edges > 0) begin
        repeat (reset_lb_edges) @(posedge clk_lb);
        @(negedge clk_lb);
        rst_lb_n = 1'b1;
        lb_release = cycle;
      end
      if (reset_ring_edges > 0) begin
        repeat (reset_ring_edges) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_release = host.ring_cycle + 1;
      end
    join
    reset_at = -1;
    reset_parity = -1;
    reset_busy = 0;
  end

  function automatic void push_reset(input int dp_edges, input int lb_edges, input int ring_edges, input int at,
                                     input int parity);
    reset_dp_edges = dp_edges;
    reset_lb_edges = lb_edges;
    reset_ring_edges = ring_edges;
    reset_at = at;
    reset_parity = parity;
    reset_busy = 1;
  endfunction

  // frames as the interface defines them, followed edge by edge
  localparam int LB_RUNNING = 0;
  localparam int LB_STOPPED = 1;
  localparam int LB_UNSURE = 2;

  int   decision_next = 1;
  int   frame_pending = -1;
  int   frame_last = -1000000;
  int   frame_length_dp = 1024;
  int   length_new = -1;
  int   length_new_from = 0;
  bit   frame_known = 1;
  logic frame_sync_first = 1'b1;
  logic frame_sync_second = 1'b1;

  // how the clk_dp side sees clk_lb, from the pin and the synchronizer and standstill delays
  function automatic int lb_state(input int c);
    if (rst_lb_n && c > lb_release + 14) return LB_RUNNING;
    if (!rst_lb_n && c > lb_fall + 16) return LB_STOPPED;
    return LB_UNSURE;
  endfunction

  function automatic int decision_at(input int d);
    if (!coincident(d) && lb_state(cycle) == LB_RUNNING) return d + 1;
    return d;
  endfunction

  always @(posedge clk_dp) begin
    logic reset_edge;
    int   state;
    reset_edge = frame_sync_second;
    frame_sync_second = frame_sync_first;
    frame_sync_first = !rst_dp_n;
    if (reset_edge) begin
      decision_next = cycle + 1;
      frame_pending = -1;
      frame_length_dp = 1024;
      length_new = -1;
      frame_known = 1;
    end else begin
      if (cycle == frame_pending) begin
        frame_last = frame_pending;
        frame_pending = -1;
      end
      if (cycle == decision_next) begin
        state = lb_state(cycle);
        if (!coincident(cycle) && state == LB_RUNNING) begin
          decision_next = cycle + 1;
        end else begin
          if (!coincident(cycle) && state == LB_UNSURE) frame_known = 0;
          if (length_new >= 0 && cycle >= length_new_from) begin
            frame_length_dp = length_new;
            length_new = -1;
          end
          frame_pending = cycle + 8;
          decision_next = cycle + frame_length_dp;
        end
      end
    end
  end

  // first frame start whose decision follows the window, 0 when a decision falls inside it
  function automatic bit frame_after_window(input int early, input int late, output int frame);
    int d;
    int length;
    d = decision_at(decision_next);
    length = frame_length_dp;
    frame = -1;
    for (int i = 0; i < 1000; i++) begin
      if (length_new >= 0 && d >= length_new_from) length = length_new;
      if (d >= early) begin
        if (d <= late) return 0;
        frame = d + 8;
        return 1;
      end
      d = decision_at(d + length);
    end
    return 0;
  endfunction

  function automatic int next_frame(input int after);
    int frame;
    void'(frame_after_window(after, after, frame));
    return frame;
  endfunction

  // ring accesses: tests queue them untimed, and one process sends them and checks the answers
  typedef struct packed {
    logic [95:0] bytes;
    logic [3:0]  length;
    logic [7:0]  gap;
    logic        wait_response;
    logic        timed;
    logic        reset;
    logic [4:0]  expect_length;
    logic [7:0]  expect_status;
    logic [31:0] expect_value;
    logic [31:0] value_mask;
    logic        at_least;
    logic [7:0]  poll;
  } ring_op_t;

  localparam logic [4:0] LENGTH_EITHER = 5'd31;

  ring_op_t    ops[$];
  ring_op_t    outstanding[$];
  int          outstanding_sent[$];
  int          outstanding_deadline[$];
  bit          sequencer_busy = 0;
  logic [31:0] results[$];
  logic [7:0]  result_status[$];
  logic [7:0]  taken_status = 8'h00;
  logic [7:0]  last_status = 8'h00;
  logic [31:0] last_value = 32'h0;
  int          last_frame = -1;
  int          ring_reset_end = -1;
  int          first_byte_cycle = 0;

  function automatic ring_op_t packet(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                                      input logic [31:0] data);
    ring_op_t op;
    op = '0;
    op.bytes[71:0] = {8'h00, data[7:0], data[15:8], data[23:16], data[31:24], address[7:0], address[15:8], command,
                      hop};
    op.length = 4'd9;
    op.gap = 8'd1;
    op.wait_response = 1'b1;
    op.expect_length = 5'd9;
    op.expect_status = ANY_STATUS;
    return op;
  endfunction

  function automatic void push(input ring_op_t op);
    ops.push_back(op);
  endfunction

  function automatic void access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                                 input logic [7:0] status, input logic [31:0] value, input logic [31:0] mask);
    ring_op_t op;
    op = packet(8'h00, command, address, command == READ ? 32'h0 : data);
    op.expect_status = status;
    op.expect_value = value;
    op.value_mask = mask;
    // writes whose effect the bench follows in time are kept clear of frame decisions
    op.timed = command == WRITE && (address == CONTROL || address == COMMAND || address == FRAME_LENGTH);
    push(op);
  endfunction

  function automatic void write(input logic [15:0] address, input logic [31:0] data);
    access(WRITE, address, data, DONE, 32'h0, 32'h0);
  endfunction

  function automatic void write_expect(input logic [15:0] address, input logic [31:0] data, input logic [7:0] status);
    access(WRITE, address, data, status, 32'h0, 32'h0);
  endfunction

  function automatic void read(input logic [15:0] address);
    access(READ, address, 32'h0, DONE, 32'h0, 32'h0);
  endfunction

  function automatic void read_expect(input logic [15:0] address, input logic [7:0] status);
    access(READ, address, 32'h0, status, 32'h0, 32'h0);
  endfunction

  function automatic void check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    access(READ, address, 32'h0, DONE, value, mask);
  endfunction

  // a read repeated every `gap` ring cycles until it matches, or at least reaches, the value
  function automatic void poll(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                               input int tries, input int gap, input bit at_least);
    ring_op_t op;
    op = packet(8'h00, READ, address, 32'h0);
    op.expect_status = DONE;
    op.expect_value = value;
    op.value_mask = mask;
    op.poll = 8'(tries);
    op.gap = 8'(gap);
    op.at_least = at_least;
    push(op);
  endfunction

  function automatic void ring_reset(input int edges, input int gap, input bit wait_release);
    ring_op_t op;
    op = '0;
    op.reset = 1'b1;
    op.length = 4'(edges);
    op.gap = 8'(gap);
    op.wait_response = wait_release;
    push(op);
  endfunction

  // a run of raw bytes, with the length of the run that must come back
  function automatic void push_run(input logic [7:0] bytes[$], input int expect_length, input bit wait_response,
                                   input int gap);
    ring_op_t op;
    op = '0;
    foreach (bytes[i]) op.bytes[8 * i +: 8] = bytes[i];
    op.length = 4'(bytes.size());
    op.expect_length = 5'(expect_length);
    op.expect_status = ANY_STATUS;
    op.wait_response = wait_response;
    op.gap = 8'(gap);
    push(op);
  endfunction

  int ring_reset_edges = 0;

  always @(posedge clk_ring) begin
    if (ring_reset_edges > 0) ring_reset_edges <= ring_reset_edges - 1;
  end

  always @(negedge clk_ring) begin
    if (!rst_ring_n && ring_reset_edges == 0 && !reset_busy) begin
      rst_ring_n = 1'b1;
      ring_release = host.ring_cycle + 1;
    end
  end

  function automatic logic [31:0] take();
    if (results.size() == 0) begin
      fail("a read result was taken that never came");
      taken_status = 8'hEE;
      return 32'h0;
    end
    taken_status = result_status.pop_front();
    return results.pop_front();
  endfunction

  // answers: each run that comes out belongs to the oldest outstanding packet
  function automatic void check_response(input ring_op_t op, input int sent, input int length, input int first,
                                         input logic [7:0] bytes[$]);
    logic [7:0]  hop;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    hop = op.bytes[7:0];
    command = op.bytes[15:8];
    address = {op.bytes[23:16], op.bytes[31:24]};
    data = {op.bytes[39:32], op.bytes[47:40], op.bytes[55:48], op.bytes[63:56]};
    if (op.expect_length == LENGTH_EITHER) return;
    if (length != int'(op.expect_length)) begin
      fail($sformatf("ring: %0d bytes came back for a run of %0d (command %h at %h)", length, op.length, command,
                     address));
      return;
    end
    if (first - sent != 8) fail($sformatf("ring: run captured from edge %0d came out in cycle %0d", sent, first));
    if (bytes[0] !== (hop == 8'h00 ? 8'hFF : hop - 8'h01)) begin
      fail($sformatf("ring: hop count %h came back as %h", hop, bytes[0]));
    end
    if (hop != 8'h00 || length != 9) begin
      for (int i = 1; i < length; i++) begin
        if (bytes[i] !== op.bytes[8 * i +: 8]) fail($sformatf("ring: byte %0d of a forwarded run changed", i));
      end
      return;
    end
    if (bytes[1] !== command || bytes[2] !== address[15:8] || bytes[3] !== address[7:0]) begin
      fail($sformatf("ring: header %h %h %h came back for command %h at %h", bytes[1], bytes[2], bytes[3], command,
                     address));
    end
    value = {bytes[4], bytes[5], bytes[6], bytes[7]};
    status = bytes[8];
    last_status = status;
    if (op.expect_status != ANY_STATUS && status !== op.expect_status) begin
      fail($sformatf("ring: command %h at %h data %h gave status %h, expected %h", command, address, data, status,
                     op.expect_status));
    end
    if (command == WRITE && value !== data) fail($sformatf("ring: write data %h came back as %h", data, value));
    if (command == READ && status != DONE && value !== 32'h0) begin
      fail($sformatf("ring: read of %h with status %h returned %h", address, status, value));
    end
    if (command == READ && op.poll == 0 && op.value_mask != 0 && (value & op.value_mask) !== (op.expect_value & op.value_mask)) begin
      fail($sformatf("register %h reads %h, expected %h under %h", address, value, op.expect_value, op.value_mask));
    end
    // plain reads leave their value for the test; checks and polls are judged here
    last_value = value;
    if (command == READ && op.value_mask == 0 && op.poll == 0) begin
      results.push_back(value);
      result_status.push_back(status);
    end
    if (command == WRITE) track_write(address, data, status);
  endfunction

  function automatic void match_responses(input int now);
    logic [7:0] bytes[$];
    int         length;
    int         first;
    ring_op_t   op;
    while (host.rx_lengths.size() != 0) begin
      length = host.rx_lengths.pop_front();
      first = host.rx_first_cycle.pop_front();
      bytes.delete();
      repeat (length) bytes.push_back(host.rx_bytes.pop_front());
      while (outstanding.size() != 0 && outstanding[0].expect_length == 5'd0) begin
        void'(outstanding.pop_front());
        void'(outstanding_sent.pop_front());
        void'(outstanding_deadline.pop_front());
      end
      if (outstanding.size() == 0) begin
        fail($sformatf("ring: a run of %0d bytes came out with nothing outstanding", length));
      end else begin
        op = outstanding.pop_front();
        check_response(op, outstanding_sent.pop_front(), length, first, bytes);
        void'(outstanding_deadline.pop_front());
      end
    end
    while (outstanding.size() != 0 && now > outstanding_deadline[0]) begin
      op = outstanding.pop_front();
      void'(outstanding_sent.pop_front());
      void'(outstanding_deadline.pop_front());
      if (op.expect_length != 5'd0 && op.expect_length != LENGTH_EITHER) begin
        fail($sformatf("ring: no answer to command %h at %h%h", op.bytes[15:8], op.bytes[23:16], op.bytes[31:24]));
        last_status = 8'hEE;
        last_value = 32'h0;
        if (op.bytes[15:8] == READ && op.bytes[7:0] == 8'h00 && op.value_mask == 0 && op.poll == 0) begin
          results.push_back(32'h0);
          result_status.push_back(8'hEE);
        end
      end
    end
  endfunction

  function automatic bit poll_done(input ring_op_t op, input logic [31:0] value);
    if (op.at_least) return value >= op.expect_value;
    return (value & op.value_mask) == (op.expect_value & op.value_mask);
  endfunction

  always begin
    ring_op_t    op;
    int          early;
    int          late;
    int          frame;
    int          sent;
    logic [31:0] value;
    wait (ops.size() != 0 || outstanding.size() != 0);
    sequencer_busy = 1;
    op = '0;
    op.gap = 8'd1;
    if (ops.size() != 0) op = ops.pop_front();
    @(negedge clk_ring);
    if (op.length == 4'd0) begin
      match_responses(host.ring_cycle);
    end else if (op.reset) begin
      // the pin falls here and rises after `length` edges; a waiting op counts its gap from the rise
      rst_ring_n = 1'b0;
      ring_reset_edges = op.length;
      if (op.wait_response) wait (rst_ring_n);
    end else begin
      // a timed write waits until its effect window holds no frame decision
      if (op.timed) begin
        forever begin
          early = cycle + $rtoi(9.5 * ring_period_ns / period_ns) - 2;
          late = cycle + $rtoi(12.5 * ring_period_ns / period_ns) + 12;
          if (!frame_known) fail("ring: timed write while the frame timing is unknown");
          if (frame_after_window(early, late, frame)) break;
          @(negedge clk_ring);
        end
        timed_write(op, early, late, frame);
      end
      sent = host.ring_cycle + 1;
      first_byte_cycle = sent;
      for (int i = 0; i < int'(op.length); i++) begin
        ring_in_data = op.bytes[8 * i +: 8];
        ring_in_frame = 1'b1;
        @(negedge clk_ring);
      end
      ring_in_data = 8'h00;
      ring_in_frame = 1'b0;
      outstanding.push_back(op);
      outstanding_sent.push_back(sent);
      outstanding_deadline.push_back(sent + int'(op.length) + 12);
      if (op.wait_response) begin
        while (outstanding.size() != 0) begin
          @(negedge clk_ring);
          match_responses(host.ring_cycle);
        end
        if (op.poll > 1 && !poll_done(op, last_value)) begin
          op.poll = op.poll - 8'd1;
          ops.push_front(op);
        end else if (op.poll == 1 && !poll_done(op, last_value)) begin
          fail($sformatf("register %h still reads %h (waited for %h under %h)", {op.bytes[23:16], op.bytes[31:24]},
                         last_value, op.expect_value, op.value_mask));
        end
      end
    end
    // the next run starts `gap` idle cycles after this one
    repeat (int'(op.gap) - 1) @(negedge clk_ring);
    match_responses(host.ring_cycle);
    sequencer_busy = 0;
  end

  // ring pins by cycle, on request
  bit trace_ring = 0;

  initial trace_ring = $test$plusargs("trace_ring");

  always @(negedge clk_ring) begin
    if (trace_ring) begin
      $display("ring %0d: rst %b in %b %h out %b %h", host.ring_cycle, rst_ring_n, ring_in_frame, ring_in_data,
               ring_out_frame, ring_out_data);
    end
  end

  // everything queued is done, the answers included
  task automatic sync();
    wait (ops.size() == 0 && !sequencer_busy && outstanding.size() == 0 && !reset_busy);
  endtask

  task automatic wait_cycle(input int target);
    wait (cycle >= target);
  endtask

  // settings written through the ring, as the clk_dp side holds them
  logic [31:0] held_frequency[2] = '{32'h0, 32'h0};
  logic [31:0] start_phase[2] = '{32'h0, 32'h0};
  logic [31:0] held_delay = 32'h0;
  logic [31:0] held_clear = 32'h0;
  int          applied_delay[2] = '{0, 0};
  int          memory_depth = 0;

  function automatic void forget_settings();
    held_frequency = '{32'h0, 32'h0};
    start_phase = '{32'h0, 32'h0};
    held_delay = 32'h0;
    held_clear = 32'h0;
    applied_delay = '{0, 0};
  endfunction

  function automatic void track_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] status);
    if (status != DONE) begin
      if (address == FRAME_LENGTH) length_new = -1;
      if (address == CONTROL) board.cancel_pd_change();
      if (address == COMMAND && data[0]) board.apply_pending = 0;
      if (address == COMMAND && data[2]) board.swap_pending = 0;
      return;
    end
    case (address)
      NCO_A_FREQ: held_frequency[0] = data;
      NCO_B_FREQ: held_frequency[1] = data;
      NCO_A_START: start_phase[0] = data;
      NCO_B_START: start_phase[1] = data;
      ALIGN_DELAY: held_delay = data;
      PHASE_CLEAR: held_clear = data;
      default: ;
    endcase
  endfunction

  // what a timed write changes, and at which frame
  function automatic void timed_write(input ring_op_t op, input int early, input int late, input int frame);
    logic [15:0] address;
    logic [31:0] data;
    int          length;
    address = {op.bytes[23:16], op.bytes[31:24]};
    data = {op.bytes[39:32], op.bytes[47:40], op.bytes[55:48], op.bytes[63:56]};
    last_frame = frame;
    case (address)
      FRAME_LENGTH: begin
        length = int'(data[15:1]) * 2;
        length_new = length < 64 ? 64 : length;
        length_new_from = early;
      end
      CONTROL: board.change_pd(early, late, data[0]);
      COMMAND: begin
        if (data[0]) begin
          board.schedule_apply(frame, held_frequency[0], held_frequency[1], start_phase[0], start_phase[1],
                               held_clear[1:0], int'(held_delay[2:0]), int'(held_delay[6:4]));
          applied_delay[0] = int'(held_delay[2:0]);
          applied_delay[1] = int'(held_delay[6:4]);
          held_clear = 32'h0;
        end
        if (data[2]) board.schedule_swap(frame);
      end
      default: ;
    endcase
  endfunction

  // band stimulus, driven mid-cycle for capture at the next edge
  int          band_mode = BANDS_IDLE;
  int          valid_percent[2] = '{100, 100};
  bit          band_enable[2] = '{1, 1};
  int          band_amplitude = 12000;
  int          vector_frame = 0;
  int          vector_count = 0;
  logic [71:0] band_vectors[VECTOR_LINES];
  int          marker_edge = -1;
  int          marker_band = 0;
  real         tone_step[2] = '{0.013, -0.021};
  real         tone_angle[2] = '{0.0, 0.0};
  int          corner_index = 0;

  function automatic logic [31:0] random_sample(input int amplitude);
    int i;
    int q;
    i = int'($urandom_range(2 * amplitude)) - amplitude;
    q = int'($urandom_range(2 * amplitude)) - amplitude;
    return {i[15:0], q[15:0]};
  endfunction

  function automatic logic [31:0] corner_sample(input int index);
    case (index % 6)
      0: return 32'h7FFF_7FFF;
      1: return 32'h8000_8000;
      2: return 32'h7FFF_8000;
      3: return 32'h8000_7FFF;
      4: return 32'h6000_6000;
      default: return 32'h8000_0000;
    endcase
  endfunction

  always @(negedge clk_dp) begin
    int          next;
    int          line;
    int          i;
    int          q;
    logic [31:0] data[2];
    logic        valid[2];
    next = cycle + 1;
    for (int b = 0; b < 2; b++) begin
      data[b] = random_sample(32767);
      valid[b] = 1'b0;
    end
    case (band_mode)
      BANDS_RANDOM: begin
        for (int b = 0; b < 2; b++) begin
          valid[b] = band_enable[b] && ($urandom_range(99) < valid_percent[b]);
          data[b] = random_sample(band_amplitude);
        end
      end
      BANDS_VECTOR: begin
        line = next - (vector_frame + 1);
        data[0] = 32'h0;
        data[1] = 32'h0;
        if (line >= 0 && line < vector_count) begin
          valid[0] = band_vectors[line][68];
          data[0] = band_vectors[line][67:36];
          valid[1] = band_vectors[line][32];
          data[1] = band_vectors[line][31:0];
        end
      end
      BANDS_TONE: begin
        for (int b = 0; b < 2; b++) begin
          tone_angle[b] = tone_angle[b] + tone_step[b];
          i = $rtoi(band_amplitude * $cos(tone_angle[b]));
          q = $rtoi(band_amplitude * $sin(tone_angle[b]));
          valid[b] = band_enable[b];
          data[b] = {i[15:0], q[15:0]};
        end
      end
      BANDS_CORNER: begin
        corner_index = corner_index + 1;
        for (int b = 0; b < 2; b++) begin
          valid[b] = band_enable[b];
          data[b] = corner_sample(corner_index / 7 + 3 * b);
        end
      end
      BANDS_MARKER: begin
        valid[marker_band] = next == marker_edge;
      end
      default: ;
    endcase
    band_a_valid = valid[0];
    band_a_data = data[0];
    band_b_valid = valid[1];
    band_b_data = data[1];
  end

  // DAC valid by cycle, for the latency and the expected update counts
  logic dac_valid_history[HISTORY];

  always @(negedge clk_dp) begin
    dac_valid_history[cycle % HISTORY] = dac_valid === 1'b1;
  end

  // every reset together at its minimum length, ring released first and clk_dp last, then the ring sees clk_dp
  task automatic reset_all(input int parity);
    board.check_on = 0;
    host.monitor_on = 0;
    push_reset(DP_RESET_MIN + 4, LB_RESET_MIN, RING_RESET_MIN + 1, -1, parity);
    sync();
    wait_cycle(cycle + 40);
    forget_settings();
    host.flush();
    host.monitor_on = 1;
    poll(RING_STATUS, 32'h0, 32'h1, 20, 1, 0);
    sync();
  endtask

  // memory depth, from the taps that the table window answers
  task automatic find_memory_depth();
    for (int m = 0; m < 5; m++) read_expect(TABLE_BASE + 16'(64 * m), ANY_STATUS);
    sync();
    memory_depth = 0;
    for (int m = 0; m < 5; m++) begin
      void'(take());
      if (taken_status == DONE) memory_depth = m + 1;
      else if (taken_status != NO_SUCH) fail($sformatf("table tap %0d read status %h", m, taken_status));
    end
    if (memory_depth < 2 || memory_depth > 4) fail($sformatf("memory depth %0d from the table window", memory_depth));
    board.memory_depth = memory_depth;
    $display("memory depth %0d", memory_depth);
  endtask

  `include "spurwing_dpd_tb_cases.svh"
  `include "spurwing_dpd_tb_tests.svh"
  `include "spurwing_dpd_tb_training.svh"
  `include "spurwing_dpd_tb_ring.svh"
  `include "spurwing_dpd_tb_resets.svh"

  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name != "workload" && name != "vectors" && name != "retune" && name != "converge" && name != "phases"
        && name != "gap" && name != "ring" && name != "resets") begin
      fail($sformatf("no run named %s", name));
      finish_run();
    end
  end

endmodule
