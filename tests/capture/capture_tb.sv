`timescale 1ns/1ps

module capture_tb;

  logic clk_dp = 1'b0;
  logic clk_lb = 1'b0;
  logic rst = 1'b1;
  logic rst_lb = 1'b1;

  // Both clocks change in one process, so that a coincident edge is one event for every register.
  // rising edges of clk_lb fall on every other rising edge of clk_dp
  always begin
    #0.4705;
    clk_dp = 1'b1;
    clk_lb = 1'b1;
    #0.4705;
    clk_dp = 1'b0;
    #0.4705;
    clk_dp = 1'b1;
    clk_lb = 1'b0;
    #0.4705;
    clk_dp = 1'b0;
  end

  int          dp_cycle = 0;
  int          lb_cycle = 0;
  logic [95:0] lb_data;
  logic        lb_valid;
  logic [31:0] ref_sample;
  logic        cap_start = 1'b0;
  logic        cap_abandon = 1'b0;
  logic [11:0] capture_offset = 12'd0;
  logic [9:0]  loop_delay = 10'd0;
  logic        cap_done;
  logic        cap_failed;
  logic        ref_rd_en = 1'b0;
  logic [6:0]  ref_rd_addr = 7'd0;
  logic [63:0] ref_rd_data;
  logic [255:0] ref_valid_bits;
  logic        lb_rd_en = 1'b0;
  logic [6:0]  lb_rd_addr = 7'd0;
  logic [63:0] lb_rd_data_0;
  logic [63:0] lb_rd_data_1;
  logic        lb_running;
  logic        lb_coincident;
  int          done_count = 0;
  int          failed_count = 0;
  int          done_cycle = 0;
  int          errors = 0;
  int          checks = 0;

  always @(posedge clk_dp) begin
    dp_cycle <= dp_cycle + 1;
    if (cap_done) begin
      done_count <= done_count + 1;
      done_cycle <= dp_cycle;
    end
    if (cap_failed) begin
      failed_count <= failed_count + 1;
    end
  end

  always @(posedge clk_lb) begin
    lb_cycle <= lb_cycle + 1;
  end

  // the DAC value of a cycle is its cycle number, the loopback word its clk_dp edge number
  assign ref_sample = 32'(dp_cycle);
  assign lb_data = {48'(dp_cycle), 48'(dp_cycle)};
  assign lb_valid = dp_cycle[2];

  dpd_capture u_capture (
    .clk            (clk_dp),
    .rst            (rst),
    .clk_lb         (clk_lb),
    .rst_lb         (rst_lb),
    .scan_en        (1'b0),
    .lb_data        (lb_data),
    .lb_valid       (lb_valid),
    .ref_sample     (ref_sample),
    .ref_valid      (dp_cycle[1]),
    .cap_start      (cap_start),
    .cap_abandon    (cap_abandon),
    .capture_offset (capture_offset),
    .loop_delay     (loop_delay),
    .cap_done       (cap_done),
    .cap_failed     (cap_failed),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .ref_valid_bits (ref_valid_bits),
    .lb_rd_en       (lb_rd_en),
    .lb_rd_addr     (lb_rd_addr),
    .lb_rd_data_0   (lb_rd_data_0),
    .lb_rd_data_1   (lb_rd_data_1),
    .lb_running     (lb_running),
    .lb_coincident  (lb_coincident)
  );

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s", what);
  endtask

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: %h, expected %h", what, seen, wanted));
    end
  endtask

  // a cycle that starts at a coincident edge; the port register captures the value of the cycle before
  task automatic to_coincident_cycle();
    @(posedge clk_lb);
    #0.1;
  endtask

  // returns the frame-start cycle
  task automatic start_capture(output int frame);
    to_coincident_cycle();
    frame = dp_cycle;
    cap_start = 1'b1;
    @(posedge clk_dp);
    #0.1;
    cap_start = 1'b0;
  endtask

  task automatic abandon_capture();
    @(posedge clk_dp);
    #0.1;
    cap_abandon = 1'b1;
    @(posedge clk_dp);
    #0.1;
    cap_abandon = 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int start_count = done_count + failed_count;
    repeat (limit) begin
      @(posedge clk_dp);
      if (done_count + failed_count != start_count) begin
        return;
      end
    end
  endtask

  task automatic check_contents(input string what, input int frame);
    logic [31:0] expected_word;
    for (int w = 0; w < 128; w++) begin
      @(negedge clk_dp);
      ref_rd_en = 1'b1;
      ref_rd_addr = 7'(w);
      lb_rd_en = 1'b1;
      lb_rd_addr = 7'(w);
      @(negedge clk_dp);
      ref_rd_en = 1'b0;
      lb_rd_en = 1'b0;
      // the DAC register holds the value of cycle c during cycle c here
      check($sformatf("%s reference word %0d", what, w), ref_rd_data,
            {32'(frame + capture_offset + 2 * w + 1), 32'(frame + capture_offset + 2 * w)});
      // the port register holds at edge e the value driven in the cycle before
      expected_word = 32'(frame + 2 + 2 * loop_delay + 2 * w - 1);
      check($sformatf("%s loopback word %0d", what, w), lb_rd_data_0[47:0], 48'(expected_word));
      check($sformatf("%s loopback word %0d upper", what, w), lb_rd_data_1[47:0], 48'(expected_word));
      check($sformatf("%s loopback valid %0d", what, w), 64'(lb_rd_data_0[48]), 64'(expected_word[2]));
    end
    for (int n = 0; n < 256; n++) begin
      logic [31:0] cycle_number;
      cycle_number = 32'(frame + capture_offset + n);
      check($sformatf("%s reference valid %0d", what, n), 64'(ref_valid_bits[n]), 64'(cycle_number[1]));
    end
  endtask

  // every request carries the next capture number, modulo 4
  logic       request_before = 1'b0;
  logic [1:0] number_last = 2'd0;
  int         requests = 0;

  always @(negedge clk_dp) begin
    request_before <= u_capture.capture_request;
    if (rst) begin
      number_last <= 2'd0;
    end else if (u_capture.capture_request && !request_before) begin
      requests++;
      checks++;
      if (u_capture.capture_number !== 2'(number_last + 2'd1)) begin
        fail($sformatf("request %0d at cycle %0d carries capture number %0d, expected %0d", requests, dp_cycle,
                       u_capture.capture_number, 2'(number_last + 2'd1)));
      end
      number_last <= u_capture.capture_number;
    end
  end

  int frame;

  initial begin
    repeat (8) @(posedge clk_dp);
    rst_lb = 1'b0;
    rst = 1'b0;
    repeat (8) @(posedge clk_dp);
    check("clk_lb seen running", 64'(lb_running), 64'(1));

    // rst_dp_n alone just as the clk_lb side completes: the old mark carries the number that the next
    // capture will use, and must not finish it
    start_capture(frame);
    while (!u_capture.lb_mark) begin
      @(posedge clk_lb);
    end
    rst = 1'b1;
    repeat (64) @(posedge clk_dp);
    rst = 1'b0;
    repeat (10) @(posedge clk_dp);
    start_capture(frame);
    wait_done(2000);
    check("capture after clk_dp reset done", 64'(done_count), 64'(1));
    checks++;
    if (done_cycle < frame + 2 + 256) begin
      fail($sformatf("capture after clk_dp reset ended at cycle %0d, %0d after its start", done_cycle,
                     done_cycle - frame));
    end
    check_contents("after clk_dp reset", frame);

    // plain capture, then one with an offset and a loop delay
    repeat (20) @(posedge clk_dp);
    start_capture(frame);
    wait_done(2000);
    check("capture done", 64'(done_count), 64'(2));
    check_contents("first", frame);

    capture_offset = 12'd37;
    loop_delay = 10'd5;
    repeat (20) @(posedge clk_dp);
    start_capture(frame);
    wait_done(2000);
    check("second capture done", 64'(done_count), 64'(3));
    check_contents("offset", frame);

    // abandoned during its loopback capture, then a new one that starts before the old would have ended; the
    // clk_lb side must drop the old walk, so the new capture holds its own words
    capture_offset = 12'd40;
    loop_delay = 10'd72;
    repeat (20) @(posedge clk_dp);
    start_capture(frame);
    repeat (190) @(posedge clk_dp);
    abandon_capture();
    repeat (40) @(posedge clk_dp);
    check("abandoned capture not done", 64'(done_count), 64'(3));
    check("abandoned capture not failed", 64'(failed_count), 64'(0));
    start_capture(frame);
    wait_done(2000);
    check("capture after an abandoned one done", 64'(done_count), 64'(4));
    check_contents("after abandon in the loopback walk", frame);

    // abandoned after the clk_lb side completed and before the reference walk did
    capture_offset = 12'd300;
    loop_delay = 10'd0;
    repeat (20) @(posedge clk_dp);
    start_capture(frame);
    repeat (400) @(posedge clk_dp);
    abandon_capture();
    repeat (20) @(posedge clk_dp);
    check("capture abandoned after its loopback walk not done", 64'(done_count), 64'(4));
    start_capture(frame);
    wait_done(2000);
    check("capture after one abandoned in its reference walk done", 64'(done_count), 64'(5));
    checks++;
    if (done_cycle < frame + 300 + 256) begin
      fail($sformatf("capture after one abandoned in its reference walk ended at cycle %0d, %0d after its start",
                     done_cycle, done_cycle - frame));
    end
    check_contents("after abandon in the reference walk", frame);
    capture_offset = 12'd37;
    loop_delay = 10'd5;

    // rst_lb_n alone in mid-capture fails the cycle, and the next capture works
    repeat (20) @(posedge clk_dp);
    start_capture(frame);
    repeat (100) @(posedge clk_dp);
    rst_lb = 1'b1;
    wait_done(2000);
    check("capture cut by clk_lb reset failed", 64'(failed_count), 64'(1));
    check("capture cut by clk_lb reset not done", 64'(done_count), 64'(5));
    check("clk_lb seen in reset", 64'(lb_running), 64'(0));
    repeat (32) @(posedge clk_dp);
    rst_lb = 1'b0;
    repeat (10) @(posedge clk_dp);
    start_capture(frame);
    wait_done(2000);
    check("capture after clk_lb reset done", 64'(done_count), 64'(6));
    check_contents("after clk_lb reset", frame);

    // a start while clk_lb is in reset fails at once
    rst_lb = 1'b1;
    repeat (10) @(posedge clk_dp);
    start_capture(frame);
    repeat (4) @(posedge clk_dp);
    check("start against clk_lb reset failed", 64'(failed_count), 64'(2));

    check("capture requests seen", 64'(requests), 64'(10));

    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $fatal(1, "capture test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1, "capture test timed out");
  end

endmodule
