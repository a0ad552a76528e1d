module dpd_dac_out_1g2 (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] output_data,
  input  logic        output_valid,
  input  logic        mute,
  output logic [31:0] dac_data,
  output logic        dac_valid,
  output logic [31:0] ref_sample,
  output logic        ref_valid
);

  // the data register clears with the valid bit, in reset and while muted too, so that dac_data is 0 whenever
  // dac_valid is 0
  always_ff @(posedge clk) begin
    if (rst || !output_valid || mute) begin
      dac_data <= '0;
    end else begin
      dac_data <= output_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= output_valid && !mute;
    end
  end

  assign ref_sample = dac_data;
  assign ref_valid = dac_valid;

endmodule
