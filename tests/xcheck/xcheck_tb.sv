`timescale 1ns / 1ps

// top of the level under test
`ifndef DPD_TOP
`define DPD_TOP spurwing_dpd
`endif

module xcheck_tb;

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
  logic [95:0] lb_data = 96'h0;
  logic        lb_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h0;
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
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  int  cycle = 0;
  int  unknowns = 0;
  bit  checking = 0;
  bit  ring_checking = 0;

  // clk_lb rises on every other clk_dp edge, clk_ring runs apart from both
  initial begin
    #1.0;
    forever begin
      cycle = cycle + 1;
      clk_dp = 1'b1;
      clk_lb = cycle[0];
      #0.470;
      clk_dp = 1'b0;
      #0.471;
    end
  end

  initial begin
    #3.3;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  always @(negedge clk_dp) begin
    if (checking && ($isunknown(dac_valid) || $isunknown(dac_data) || $isunknown(scan_out))) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("unknown at clk_dp cycle %0d: dac_valid %b dac_data %h scan_out %h", cycle,
                                   dac_valid, dac_data, scan_out);
    end
    if (checking && dac_valid === 1'b0 && dac_data !== 32'h0) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("dac_data %h while dac_valid is 0 at cycle %0d", dac_data, cycle);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking && ($isunknown(ring_out_frame) || $isunknown(ring_out_data))) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) $display("unknown on the ring output at %0t: frame %b data %h", $realtime,
                                   ring_out_frame, ring_out_data);
    end
  end

  task automatic send_byte(input logic [7:0] value, input logic frame);
    @(negedge clk_ring);
    ring_in_data = value;
    ring_in_frame = frame;
  endtask

  initial begin
    // run from the unknown start, then every reset at its minimum length together
    repeat (20) @(negedge clk_dp);
    fork
      begin
        @(negedge clk_dp);
        rst_dp_n = 1'b0;
        repeat (64) @(negedge clk_dp);
        rst_dp_n = 1'b1;
      end
      begin
        @(negedge clk_lb);
        rst_lb_n = 1'b0;
        repeat (16) @(negedge clk_lb);
        rst_lb_n = 1'b1;
      end
      begin
        @(negedge clk_ring);
        rst_ring_n = 1'b0;
        repeat (4) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk_dp);
    checking = 1;
    repeat (2) @(negedge clk_ring);
    ring_checking = 1;

    // idle, then a ring read and a short burst on both bands with predistortion off
    repeat (300) @(negedge clk_dp);
    send_byte(8'h00, 1'b1);
    send_byte(8'h02, 1'b1);
    send_byte(8'h00, 1'b1);
    send_byte(8'h00, 1'b1);
    repeat (5) send_byte(8'h00, 1'b1);
    send_byte(8'h00, 1'b0);
    repeat (60) @(negedge clk_dp);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_dp);
      band_a_valid = 1'b1;
      band_a_data = {16'(1000 * i), 16'(-500 * i)};
      band_b_valid = i[0];
      band_b_data = 32'h1234_4321;
    end
    @(negedge clk_dp);
    band_a_valid = 1'b0;
    band_b_valid = 1'b0;
    repeat (200) @(negedge clk_dp);

    if (unknowns == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
    $finish;
  end

endmodule
