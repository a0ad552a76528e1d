module spurwing_dpd_1g2_m3 (
  input  logic [31:0] band_a_data,
  input  logic        band_a_valid,
  output logic [31:0] dac_data,
  output logic        dac_valid,
  input  logic [95:0] lb_data,
  input  logic        lb_valid,
  input  logic [31:0] band_b_data,
  input  logic        band_b_valid,
  input  logic        clk_dp,
  input  logic        clk_lb,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        rst_dp_n,
  input  logic        rst_lb_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  spurwing_dpd_1g2 #(
    .MEMORY_DEPTH (3)
  ) u_engine (
    .band_a_data    (band_a_data),
    .band_a_valid   (band_a_valid),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .lb_data        (lb_data),
    .lb_valid       (lb_valid),
    .band_b_data    (band_b_data),
    .band_b_valid   (band_b_valid),
    .clk_dp         (clk_dp),
    .clk_lb         (clk_lb),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .rst_dp_n       (rst_dp_n),
    .rst_lb_n       (rst_lb_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
