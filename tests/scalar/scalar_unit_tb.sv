`timescale 1ns/1ps

`ifndef UNIT
`define UNIT dpd_scalar_unit
`endif

module scalar_unit_tb;

  localparam int MEMORY_DEPTH = 3;
  localparam int N = 3 * MEMORY_DEPTH;
  localparam int CYCLES = 20000;

  localparam logic [2:0] OP_ERROR = 3'd0;
  localparam logic [2:0] OP_SCALE = 3'd2;
  localparam logic [2:0] OP_GAIN_ERROR = 3'd3;
  localparam logic [2:0] OP_GAIN = 3'd4;
  localparam logic [2:0] OP_WEIGHT = 3'd5;

  // issue to result, counted from the cycle in which op_valid is high to the first cycle that shows the flag
  localparam int LATENCY = 5;

  logic clk = 1'b0;

  always #0.4705 clk = !clk;

  logic                      rst = 1'b1;
  logic                      op_valid = 1'b0;
  logic               [2:0]  op_code = OP_ERROR;
  logic               [3:0]  op_index = 4'd0;
  logic                      weight_init = 1'b0;
  logic                      clear_overflow = 1'b0;
  logic                      scale_mode = 1'b0;
  logic               [63:0] entry0 = '0;
  logic               [63:0] entry1 = '0;
  logic [N-1:0]       [17:0] u_re = '0;
  logic [N-1:0]       [17:0] u_im = '0;
  logic [N-1:0]       [31:0] g_re = '0;
  logic [N-1:0]       [31:0] g_im = '0;
  logic               [15:0] reference_re = 16'h7FFF;
  logic               [15:0] reference_im = 16'd0;
  logic               [17:0] mantissa = 18'h10000;
  logic signed        [6:0]  exponent = 7'sd0;
  logic               [17:0] inverse_lambda = 18'h08000;
  logic [N-1:0]       [31:0] w_re;
  logic [N-1:0]       [31:0] w_im;
  logic               [3:0]  w_rotation;
  logic [N-1:0]       [17:0] h_re;
  logic [N-1:0]       [17:0] h_im;
  logic signed        [52:0] scaled0_re;
  logic signed        [52:0] scaled0_im;
  logic signed        [52:0] scaled1_re;
  logic signed        [52:0] scaled1_im;
  logic               [47:0] alpha;
  logic                      busy;
  logic                      overflow;

  `UNIT #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_unit (
    .clk            (clk),
    .rst            (rst),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_index       (op_index),
    .weight_init    (weight_init),
    .clear_overflow (clear_overflow),
    .scale_mode     (scale_mode),
    .entry0         (entry0),
    .entry1         (entry1),
    .u_re           (u_re),
    .u_im           (u_im),
    .g_re           (g_re),
    .g_im           (g_im),
    .reference_re   (reference_re),
    .reference_im   (reference_im),
    .mantissa       (mantissa),
    .exponent       (exponent),
    .inverse_lambda (inverse_lambda),
    .w_re           (w_re),
    .w_im           (w_im),
    .w_rotation     (w_rotation),
    .h_re           (h_re),
    .h_im           (h_im),
    .scaled0_re     (scaled0_re),
    .scaled0_im     (scaled0_im),
    .scaled1_re     (scaled1_re),
    .scaled1_im     (scaled1_im),
    .alpha          (alpha),
    .busy           (busy),
    .overflow       (overflow)
  );

  // expected flag, from the issue cycles of clipping operations and the P_REINIT cycles
  logic  clip_issued [CYCLES];
  logic  reinit [CYCLES];
  logic  expected = 1'b0;
  int    cycle = 0;
  logic  checking = 1'b1;
  int    trial_start = 0;
  int    trial_errors = 0;
  string trial_name;
  int    trials = 0;
  int    failed_trials = 0;
  int    checks = 0;
  int    errors = 0;

  function automatic logic voided(input int issue, input int last);
    for (int c = issue; c <= last; c++) begin
      if (reinit[c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one clk cycle: compare the flag, then drive the inputs of this cycle
  task automatic step(input logic issue, input logic [2:0] code, input logic clear);
    @(negedge clk);
    if (cycle == CYCLES) begin
      $display("BENCH FAIL");
      $fatal(1, "more than %0d cycles of history", CYCLES);
    end
    if (checking) begin
      checks++;
    end
    if (checking && overflow !== expected) begin
      errors++;
      trial_errors++;
      if (trial_errors == 1) begin
        $display("FAIL %s: cycle %0d of the trial, OVERFLOW %b, expected %b", trial_name, cycle - trial_start,
                 overflow, expected);
      end
    end

    op_valid = issue;
    op_code = code;
    clear_overflow = clear;
    clip_issued[cycle] = issue && (code == OP_GAIN || code == OP_WEIGHT);
    reinit[cycle] = clear;

    // An operation issued in or before a P_REINIT cycle belongs to the abandoned update and never sets the flag.
    if (clear) begin
      expected = 1'b0;
    end else if (cycle >= LATENCY - 1 && clip_issued[cycle - LATENCY + 1]
                 && !voided(cycle - LATENCY + 1, cycle - 1)) begin
      expected = 1'b1;
    end
    cycle++;
  endtask

  task automatic idle(input int count);
    repeat (count) step(1'b0, OP_ERROR, 1'b0);
  endtask

  task automatic begin_trial(input string name, input logic flag_before);
    trial_name = name;
    trial_errors = 0;

    // the state that an earlier failing trial left behind is not checked again
    checking = 1'b0;
    if (flag_before) begin
      step(1'b1, OP_GAIN, 1'b0);
    end else begin
      step(1'b0, OP_ERROR, 1'b1);
    end
    idle(LATENCY);
    checking = 1'b1;
    idle(3);
    trial_start = cycle;
  endtask

  task automatic end_trial(input logic flag_after);
    idle(LATENCY + 6);
    checks++;
    if (overflow !== flag_after || expected !== flag_after) begin
      errors++;
      trial_errors++;
      $display("FAIL %s: OVERFLOW %b after the pipeline drained, expected %b", trial_name, overflow, flag_after);
    end
    trials++;
    if (trial_errors != 0) begin
      failed_trials++;
    end
  endtask

  function automatic string op_name(input logic [2:0] code);
    return code == OP_GAIN ? "h" : "weight";
  endfunction

  // one clipping operation in cycle 3, P_REINIT in cycle 3 + offset
  task automatic single(input logic [2:0] code, input int offset, input logic flag_before);
    begin_trial($sformatf("%s op, P_REINIT at issue %0s%0d, flag %b before", op_name(code), offset < 0 ? "" : "+",
                          offset, flag_before), flag_before);
    for (int s = 0; s < 3 + LATENCY + 5; s++) begin
      step(s == 3, code, s == 3 + offset);
    end
    end_trial(offset < 0);
  endtask

  // the same, and a second clipping operation issued later cycles after the P_REINIT
  task automatic follow(input logic [2:0] code, input int offset, input int later);
    begin_trial($sformatf("%s op, P_REINIT at issue +%0d, %s op %0d after it", op_name(code), offset, op_name(code),
                          later), 1'b0);
    for (int s = 0; s < 3 + offset + later + LATENCY + 3; s++) begin
      step(s == 3 || s == 3 + offset + later, code, s == 3 + offset);
    end
    end_trial(1'b1);
  endtask

  // N clipping operations one a cycle from cycle 3, as the trainer issues h and the weights, P_REINIT among them
  task automatic run(input logic [2:0] code, input int offset);
    begin_trial($sformatf("%0d %s ops, P_REINIT at first issue %0s%0d", N, op_name(code), offset < 0 ? "" : "+",
                          offset), 1'b1);
    for (int s = 0; s < 3 + N + LATENCY + 5; s++) begin
      step(s >= 3 && s < 3 + N, code, s == 3 + offset);
    end
    end_trial(offset < N - 1);
  endtask

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      clip_issued[c] = 1'b0;
      reinit[c] = 1'b0;
    end

    // reset and initial weights
    repeat (4) @(negedge clk);
    rst = 1'b0;
    weight_init = 1'b1;
    @(negedge clk);
    weight_init = 1'b0;

    // scale 0x8000, then e and the gain of e from the reference, so that every h and weight of g = 0x7FFF_FFFF clips
    trial_name = "set-up";
    step(1'b1, OP_SCALE, 1'b0);
    idle(10);
    step(1'b1, OP_ERROR, 1'b0);
    idle(10);
    step(1'b1, OP_GAIN_ERROR, 1'b0);
    idle(10);
    g_re = {N{32'h7FFF_FFFF}};

    begin_trial("set-up h op", 1'b0);
    step(1'b1, OP_GAIN, 1'b0);
    idle(LATENCY + 2);
    if (h_re[0] !== 18'h1FFFF) begin
      errors++;
      trial_errors++;
      $display("FAIL set-up h op: h_0 %h, expected the saturated 1ffff", h_re[0]);
    end
    end_trial(1'b1);

    begin_trial("set-up weight op", 1'b0);
    step(1'b1, OP_WEIGHT, 1'b0);
    end_trial(1'b1);

    // P_REINIT at every offset around one clipping operation
    for (int k = 0; k < 2; k++) begin
      for (int flag = 0; flag < 2; flag++) begin
        for (int offset = -3; offset <= LATENCY + 2; offset++) begin
          single(k == 0 ? OP_GAIN : OP_WEIGHT, offset, flag[0]);
        end
      end
    end

    // operations issued after the P_REINIT keep their right to set the flag
    for (int k = 0; k < 2; k++) begin
      for (int offset = 0; offset < LATENCY; offset++) begin
        for (int later = 1; later <= LATENCY; later++) begin
          follow(k == 0 ? OP_GAIN : OP_WEIGHT, offset, later);
        end
      end
    end

    // P_REINIT within a run of N operations
    for (int k = 0; k < 2; k++) begin
      for (int offset = -3; offset <= N + LATENCY; offset++) begin
        run(k == 0 ? OP_GAIN : OP_WEIGHT, offset);
      end
    end

    $display("%0d trials, %0d failed; %0d checks, %0d failed", trials, failed_trials, checks, errors);
    if (errors == 0 && trials > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1, "scalar unit test timed out");
  end

endmodule
