module dpd_mixer_1g2 (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic [15:0] cos_value,
  input  logic [15:0] sin_value,
  output logic [31:0] mixed_data,
  output logic        mixed_valid
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  // products in carry-save form, each pair adding to the product modulo 2^32
  logic [31:0]        sum_i_cos;
  logic [31:0]        carry_i_cos;
  logic [31:0]        sum_q_sin;
  logic [31:0]        carry_q_sin;
  logic [31:0]        sum_i_sin;
  logic [31:0]        carry_i_sin;
  logic [31:0]        sum_q_cos;
  logic [31:0]        carry_q_cos;
  logic [63:0]        first_i;
  logic [63:0]        second_i;
  logic [63:0]        last_i;
  logic [63:0]        first_q;
  logic [63:0]        second_q;
  logic [63:0]        last_q;
  logic [31:0]        total_i;
  logic [31:0]        total_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic [2:0]         valid_line;

  assign sample_i = sample_data[31:16];
  assign sample_q = sample_data[15:0];
  assign cosine = cos_value;
  assign sine = sin_value;

  // products
  dpd_product_1g2 #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_product_i_cos (
    .clk   (clk),
    .a     (sample_i),
    .b     (cosine),
    .sum   (sum_i_cos),
    .carry (carry_i_cos)
  );

  dpd_product_1g2 #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_product_q_sin (
    .clk   (clk),
    .a     (sample_q),
    .b     (sine),
    .sum   (sum_q_sin),
    .carry (carry_q_sin)
  );

  dpd_product_1g2 #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_product_i_sin (
    .clk   (clk),
    .a     (sample_i),
    .b     (sine),
    .sum   (sum_i_sin),
    .carry (carry_i_sin)
  );

  dpd_product_1g2 #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_product_q_cos (
    .clk   (clk),
    .a     (sample_q),
    .b     (cosine),
    .sum   (sum_q_cos),
    .carry (carry_q_cos)
  );

  // rotation and rounding
  // The NCO never gives -32768, so every sum of two products is exact in 32 bits and bits 31 to 15 are the rounded
  // value. The subtracted pair enters inverted, and the free bit 0 of each carry word takes one of its two +1.
  assign first_i = compress(sum_i_cos, carry_i_cos, ~sum_q_sin, 1'b1);
  assign second_i = compress(first_i[31:0], first_i[63:32], ~carry_q_sin, 1'b1);
  assign last_i = compress(second_i[31:0], second_i[63:32], 32'd16384, 1'b0);
  assign total_i = last_i[31:0] + last_i[63:32];

  assign first_q = compress(sum_i_sin, carry_i_sin, sum_q_cos, 1'b0);
  assign second_q = compress(first_q[31:0], first_q[63:32], carry_q_cos, 1'b0);
  assign last_q = compress(second_q[31:0], second_q[63:32], 32'd16384, 1'b0);
  assign total_q = last_q[31:0] + last_q[63:32];

  always_ff @(posedge clk) begin
    rounded_i <= 17'(total_i >> 15);
    rounded_q <= 17'(total_q >> 15);
  end

  // saturation
  always_ff @(posedge clk) begin
    mixed_data[31:16] <= saturate(rounded_i);
    mixed_data[15:0] <= saturate(rounded_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[1:0], sample_valid};
    end
  end

  assign mixed_valid = valid_line[2];

  // three to two, the carries one place up in the upper half
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                           input logic carry_in);
    logic [31:0] carries;
    carries = (x & y) | (x & z) | (y & z);
    return {(carries << 1) | 32'(carry_in), x ^ y ^ z};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
