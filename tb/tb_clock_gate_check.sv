`timescale 1ns / 1ps

module tb_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  // The enable is taken before the flops of this edge update it, as the cell's latch holds it while clk is low. Only
  // the port scan_en may open the gate otherwise.
  logic open_at_edge = 1'b0;
  int   rises = 0;

  always @(posedge clk) open_at_edge = enable || scan_en;

  always @(posedge gated_clk) begin
    rises = rises + 1;
    if (!clk) $error("%m: gated clock rose while its clock was low");
  end

  // by the falling edge the rising one has settled
  always @(negedge clk) begin
    if (rises > 1) $error("%m: gated clock rose %0d times in one clock cycle", rises);
    if (rises == 1 && !open_at_edge) $error("%m: gated clock ran with the enable and scan_en low");
    if (rises == 0 && open_at_edge) $error("%m: gated clock stood still with the enable high");
    rises = 0;
  end

endmodule

bind ICGx1_ASAP7_75t_L tb_clock_gate_check u_clock_gate_check (
  .clk       (CLK),
  .enable    (ENA),
  .scan_en   (spurwing_dpd_tb.scan_en),
  .gated_clk (GCLK)
);
