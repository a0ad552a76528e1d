`timescale 1ns / 1ps

module covariance_clock_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic write_enable,
  input logic read_enable,
  input logic write_clk,
  input logic read_clk
);

  // A port's clock must rise in exactly the cycles of its own strobe, of the reset and of scan_en. The gate cell's
  // enable pin is not trusted here, so an enable that is too wide is seen as well. The strobes are taken before the
  // flops of this edge update them.
  logic write_due = 1'b0;
  logic read_due = 1'b0;
  int   write_rises = 0;
  int   read_rises = 0;

  always @(posedge clk) begin
    write_due = write_enable || rst || scan_en;
    read_due = read_enable || rst || scan_en;
  end

  always @(posedge write_clk) write_rises = write_rises + 1;

  always @(posedge read_clk) read_rises = read_rises + 1;

  always @(negedge clk) begin
    if (write_rises != 0 && !write_due) $error("%m: covariance write clock ran without a write");
    if (write_rises == 0 && write_due) $error("%m: covariance write clock stood still in a write or reset cycle");
    if (read_rises != 0 && !read_due) $error("%m: covariance read clock ran without a read");
    if (read_rises == 0 && read_due) $error("%m: covariance read clock stood still in a read or reset cycle");
    write_rises = 0;
    read_rises = 0;
  end

endmodule

bind dpd_mac_lane covariance_clock_check u_covariance_clock_check (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .write_enable (write_enable),
  .read_enable  (read_enable),
  .write_clk    (write_clk),
  .read_clk     (read_clk)
);
