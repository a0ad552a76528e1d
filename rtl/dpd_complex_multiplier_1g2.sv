module dpd_complex_multiplier_1g2 (
  input  logic               clk,
  input  logic signed [31:0] a_re,
  input  logic signed [31:0] a_im,
  input  logic               conjugate,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic        [51:0] round_add,
  output logic signed [52:0] product_re,
  output logic signed [52:0] product_im
);

  // three products: k1 = b_re (a_re + s a_im), k2 = a_re (b_im - b_re), k3 = a_im (b_re + b_im), with s = -1 for
  // conj(a), so that re = k1 - s k3 and im = k1 + k2 and a_im is never negated on its own
  logic signed [31:0] a_re_stage;
  logic signed [31:0] a_im_stage;
  logic signed [17:0] b_re_stage;
  logic signed [32:0] a_sum;
  logic signed [18:0] b_difference;
  logic signed [18:0] b_sum;
  logic        [1:0]  conjugate_line;
  logic        [52:0] k1_sum;
  logic        [52:0] k1_carry;
  logic        [52:0] k2_sum;
  logic        [52:0] k2_carry;
  logic        [52:0] k3_sum;
  logic        [52:0] k3_carry;
  logic        [52:0] k3_sum_term;
  logic        [52:0] k3_carry_term;
  logic        [52:0] k3_negate;

  // operands and pre-sums
  always_ff @(posedge clk) begin
    a_re_stage <= a_re;
    a_im_stage <= a_im;
    b_re_stage <= b_re;
    a_sum <= conjugate ? 33'(a_re) - 33'(a_im) : 33'(a_re) + 33'(a_im);
    b_difference <= 19'(b_im) - 19'(b_re);
    b_sum <= 19'(b_re) + 19'(b_im);
    conjugate_line[0] <= conjugate;
  end

  // products, each kept as a sum and a carry word of 53 bits
  dpd_product_1g2 #(
    .A_WIDTH (33),
    .B_WIDTH (18),
    .WIDTH   (53)
  ) u_k1 (
    .clk   (clk),
    .a     (a_sum),
    .b     (b_re_stage),
    .sum   (k1_sum),
    .carry (k1_carry)
  );

  dpd_product_1g2 #(
    .A_WIDTH (32),
    .B_WIDTH (19),
    .WIDTH   (53)
  ) u_k2 (
    .clk   (clk),
    .a     (a_re_stage),
    .b     (b_difference),
    .sum   (k2_sum),
    .carry (k2_carry)
  );

  dpd_product_1g2 #(
    .A_WIDTH (32),
    .B_WIDTH (19),
    .WIDTH   (53)
  ) u_k3 (
    .clk   (clk),
    .a     (a_im_stage),
    .b     (b_sum),
    .sum   (k3_sum),
    .carry (k3_carry)
  );

  always_ff @(posedge clk) begin
    conjugate_line[1] <= conjugate_line[0];
  end

  // complex sum with the rounding constant; -k3 is taken as the inverted pair plus two
  assign k3_sum_term = conjugate_line[1] ? k3_sum : ~k3_sum;
  assign k3_carry_term = conjugate_line[1] ? k3_carry : ~k3_carry;
  assign k3_negate = conjugate_line[1] ? 53'd0 : 53'd2;

  always_ff @(posedge clk) begin
    product_re <= k1_sum + k1_carry + k3_sum_term + k3_carry_term + k3_negate + 53'(round_add);
    product_im <= k1_sum + k1_carry + k2_sum + k2_carry + 53'(round_add);
  end

endmodule
