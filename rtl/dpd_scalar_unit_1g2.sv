module dpd_scalar_unit_1g2 #(
  parameter int MEMORY_DEPTH = 3
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             op_valid,
  input  logic                      [2:0]  op_code,
  input  logic                      [3:0]  op_index,
  input  logic                             weight_init,
  input  logic                             clear_overflow,
  input  logic                             scale_mode,
  input  logic                      [63:0] entry0,
  input  logic                      [63:0] entry1,
  input  logic [3*MEMORY_DEPTH-1:0] [17:0] u_re,
  input  logic [3*MEMORY_DEPTH-1:0] [17:0] u_im,
  input  logic [3*MEMORY_DEPTH-1:0] [31:0] g_re,
  input  logic [3*MEMORY_DEPTH-1:0] [31:0] g_im,
  input  logic                      [15:0] reference_re,
  input  logic                      [15:0] reference_im,
  input  logic                      [17:0] mantissa,
  input  logic signed               [6:0]  exponent,
  input  logic                      [17:0] inverse_lambda,
  output logic [3*MEMORY_DEPTH-1:0] [31:0] w_re,
  output logic [3*MEMORY_DEPTH-1:0] [31:0] w_im,
  output logic                      [3:0]  w_rotation,
  output logic [3*MEMORY_DEPTH-1:0] [17:0] h_re,
  output logic [3*MEMORY_DEPTH-1:0] [17:0] h_im,
  output logic signed               [52:0] scaled0_re,
  output logic signed               [52:0] scaled0_im,
  output logic signed               [52:0] scaled1_re,
  output logic signed               [52:0] scaled1_im,
  output logic                      [47:0] alpha,
  output logic                             busy,
  output logic                             overflow
);

  localparam int N = 3 * MEMORY_DEPTH;

  localparam logic [2:0] OP_ERROR = 3'd0;
  localparam logic [2:0] OP_ALPHA = 3'd1;
  localparam logic [2:0] OP_SCALE = 3'd2;
  localparam logic [2:0] OP_GAIN_ERROR = 3'd3;
  localparam logic [2:0] OP_GAIN = 3'd4;
  localparam logic [2:0] OP_WEIGHT = 3'd5;

  logic signed [32:0] operand_a_re;
  logic signed [32:0] operand_a_im;
  logic signed [18:0] operand_b_re;
  logic signed [18:0] operand_b_im;
  logic signed [32:0] value [4];
  logic signed [18:0] factor [2];
  logic signed [32:0] value_stage [4];
  logic signed [18:0] factor_stage [2];
  logic        [52:0] product_sum [4];
  logic        [52:0] product_carry [4];
  logic        [52:0] minus_sum;
  logic        [52:0] minus_carry;
  logic        [52:0] minus_two;
  logic        [52:0] plus_sum;
  logic        [52:0] plus_carry;
  logic        [52:0] operand_round;
  logic        [5:0]  shift;
  logic        [1:0]  scale_line;
  logic signed [52:0] product_re;
  logic signed [52:0] product_im;
  logic signed [52:0] extra_re;
  logic signed [52:0] extra_im;
  logic signed [45:0] shifted_re;
  logic signed [45:0] shifted_im;

  logic        [3:0]  valid_line;
  logic        [2:0]  code_line [4];
  logic        [3:0]  index_line [4];
  logic        [5:0]  shift_line [2];
  logic        [3:0]  first_line;
  logic        [3:0]  stale_line;

  logic signed [37:0] error_sum_re;
  logic signed [37:0] error_sum_im;
  logic signed [37:0] error_round_re;
  logic signed [37:0] error_round_im;
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;
  logic signed [47:0] alpha_sum;
  logic        [17:0] scale;
  logic signed [17:0] gain_error_re;
  logic signed [17:0] gain_error_im;
  logic signed [46:0] weight_next_re;
  logic               rotate_error;
  logic               rotate_weight;
  logic signed [46:0] weight_next_im;

  // complex operands a and b of each operation
  always_comb begin
    case (op_code)
      OP_ERROR: begin
        operand_a_re = 33'($signed(w_re[0]));
        operand_a_im = -33'($signed(w_im[0]));
        operand_b_re = 19'($signed(pick18(u_re, op_index)));
        operand_b_im = 19'($signed(pick18(u_im, op_index)));
      end
      OP_ALPHA: begin
        operand_a_re = 33'($signed(pick32(g_re, op_index)));
        operand_a_im = 33'($signed(pick32(g_im, op_index)));
        operand_b_re = 19'($signed(pick18(u_re, op_index)));
        operand_b_im = -19'($signed(pick18(u_im, op_index)));
      end
      OP_SCALE: begin
        operand_a_re = 33'(mantissa);
        operand_a_im = '0;
        operand_b_re = 19'(inverse_lambda);
        operand_b_im = '0;
      end
      OP_GAIN_ERROR: begin
        operand_a_re = 33'(error_re);
        operand_a_im = -33'(error_im);
        operand_b_re = 19'(mantissa);
        operand_b_im = '0;
      end
      OP_GAIN: begin
        operand_a_re = 33'($signed(pick32(g_re, op_index)));
        operand_a_im = 33'($signed(pick32(g_im, op_index)));
        operand_b_re = 19'(scale);
        operand_b_im = '0;
      end
      default: begin
        operand_a_re = 33'($signed(pick32(g_re, op_index)));
        operand_a_im = 33'($signed(pick32(g_im, op_index)));
        operand_b_re = 19'(gain_error_re);
        operand_b_im = 19'(gain_error_im);
      end
    endcase
  end

  // four real products: a_re b_re, a_im b_im, a_re b_im and a_im b_re, or in pass 3 both lanes' entries times
  // 1 / lambda; the products share two factors
  always_comb begin
    if (scale_mode) begin
      value[0] = 33'($signed(entry0[63:32]));
      value[1] = 33'($signed(entry0[31:0]));
      value[2] = 33'($signed(entry1[63:32]));
      value[3] = 33'($signed(entry1[31:0]));
      factor[0] = 19'(inverse_lambda);
      factor[1] = 19'(inverse_lambda);
    end else begin
      value[0] = operand_a_re;
      value[1] = operand_a_im;
      value[2] = operand_a_re;
      value[3] = operand_a_im;
      factor[0] = operand_b_re;
      factor[1] = operand_b_im;
    end
  end

  always_ff @(posedge clk) begin
    value_stage <= value;
    factor_stage <= factor;
    scale_line <= {scale_line[0], scale_mode};
  end

  always_ff @(posedge clk) begin
    if (scale_mode) begin
      shift <= 6'd15;
    end else begin
      case (op_code)
        OP_ERROR: shift <= 6'd19;
        OP_ALPHA: shift <= 6'd15;
        OP_SCALE: shift <= 6'd16;
        OP_GAIN_ERROR: shift <= 6'd16;
        OP_GAIN: shift <= 6'(7'sd22 + exponent);
        default: shift <= 6'(7'sd8 + exponent);
      endcase
    end
  end

  // each product stays a sum and a carry word of 53 bits until the complex sum
  for (genvar k = 0; k < 4; k++) begin : g_product
    dpd_product_1g2 #(
      .A_WIDTH (33),
      .B_WIDTH (19),
      .WIDTH   (53)
    ) u_product (
      .clk   (clk),
      .a     (value_stage[k]),
      .b     (factor_stage[k == 0 || k == 3 ? 0 : 1]),
      .sum   (product_sum[k]),
      .carry (product_carry[k])
    );
  end

  // rounding half, added with the complex sum
  assign operand_round = 53'd1 << (shift_line[0] - 6'd1);

  // the second product of each sum drops out in pass 3, and -product[1] is taken as the inverted pair plus two
  assign minus_sum = scale_line[1] ? 53'd0 : ~product_sum[1];
  assign minus_carry = scale_line[1] ? 53'd0 : ~product_carry[1];
  assign minus_two = scale_line[1] ? 53'd0 : 53'd2;
  assign plus_sum = scale_line[1] ? 53'd0 : product_sum[3];
  assign plus_carry = scale_line[1] ? 53'd0 : product_carry[3];

  always_ff @(posedge clk) begin
    product_re <= product_sum[0] + product_carry[0] + minus_sum + minus_carry + minus_two + operand_round;
    product_im <= product_sum[2] + product_carry[2] + plus_sum + plus_carry + operand_round;
    extra_re <= product_sum[1] + product_carry[1] + operand_round;
    extra_im <= product_sum[3] + product_carry[3] + operand_round;
  end

  assign scaled0_re = product_re;
  assign scaled0_im = extra_re;
  assign scaled1_re = product_im;
  assign scaled1_im = extra_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[2:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    code_line[0] <= op_code;
    index_line[0] <= op_index;
    first_line[0] <= op_index == 4'd0;
    for (int k = 1; k < 4; k++) begin
      code_line[k] <= code_line[k - 1];
      index_line[k] <= index_line[k - 1];
      first_line[k] <= first_line[k - 1];
    end
    shift_line[0] <= shift;
    shift_line[1] <= shift_line[0];
  end

  // rounding shift
  always_ff @(posedge clk) begin
    shifted_re <= 46'(product_re >>> shift_line[1]);
    shifted_im <= 46'(product_im >>> shift_line[1]);
  end

  // results
  assign weight_next_re = 47'($signed(w_re[0])) + 47'(shifted_re);
  assign weight_next_im = 47'($signed(w_im[0])) + 47'(shifted_im);

  always_ff @(posedge clk) begin
    if (valid_line[3]) begin
      case (code_line[3])
        OP_ERROR: begin
          if (first_line[3]) begin
            error_sum_re <= (38'($signed(reference_re)) <<< 9) - 38'(shifted_re);
            error_sum_im <= (38'($signed(reference_im)) <<< 9) - 38'(shifted_im);
          end else begin
            error_sum_re <= error_sum_re - 38'(shifted_re);
            error_sum_im <= error_sum_im - 38'(shifted_im);
          end
        end
        OP_ALPHA: begin
          if (first_line[3]) begin
            alpha_sum <= 48'(shifted_re);
          end else begin
            alpha_sum <= alpha_sum + 48'(shifted_re);
          end
        end
        OP_SCALE: begin
          scale <= shifted_re[17:0];
        end
        OP_GAIN_ERROR: begin
          gain_error_re <= saturate18(shifted_re);
          gain_error_im <= saturate18(shifted_im);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (valid_line[3] && code_line[3] == OP_GAIN && index_line[3] == 4'(i)) begin
        h_re[i] <= saturate18(shifted_re);
        h_im[i] <= saturate18(shifted_im);
      end
    end
  end

  // w turns by one element for each e and each weight update, so that both always work on w_0; N turns bring it
  // back, and the readback undoes a partial turn
  assign rotate_error = op_valid && op_code == OP_ERROR && !scale_mode;
  assign rotate_weight = valid_line[3] && code_line[3] == OP_WEIGHT;

  always_ff @(posedge clk) begin
    if (weight_init) begin
      for (int i = 0; i < N; i++) begin
        w_re[i] <= i == 0 ? 32'h1000_0000 : 32'd0;
        w_im[i] <= '0;
      end
    end else if (rotate_error || rotate_weight) begin
      for (int i = 0; i < N - 1; i++) begin
        w_re[i] <= w_re[i + 1];
        w_im[i] <= w_im[i + 1];
      end
      w_re[N - 1] <= rotate_weight ? saturate32(weight_next_re) : w_re[0];
      w_im[N - 1] <= rotate_weight ? saturate32(weight_next_im) : w_im[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || weight_init) begin
      w_rotation <= '0;
    end else if (rotate_error || rotate_weight) begin
      w_rotation <= w_rotation == 4'(N - 1) ? 4'd0 : w_rotation + 4'd1;
    end
  end

  // e, rounded from its sum
  assign error_round_re = error_sum_re + 38'sd128;
  assign error_round_im = error_sum_im + 38'sd128;

  always_ff @(posedge clk) begin
    error_re <= saturate18(46'(error_round_re >>> 8));
    error_im <= saturate18(46'(error_round_im >>> 8));
  end

  assign alpha = alpha_sum[47] ? 48'd0 : alpha_sum;

  // Operations in flight at a clear, and the one issued with it, lose their right to set the flag, because they
  // belong to the abandoned update and would set it again after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_line <= '0;
    end else if (clear_overflow) begin
      stale_line <= '1;
    end else begin
      stale_line <= {stale_line[2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_overflow) begin
      overflow <= 1'b0;
    end else if (valid_line[3] && !stale_line[3]) begin
      if (code_line[3] == OP_GAIN && (clips18(shifted_re) || clips18(shifted_im))) begin
        overflow <= 1'b1;
      end
      if (code_line[3] == OP_WEIGHT && (clips32(weight_next_re) || clips32(weight_next_im))) begin
        overflow <= 1'b1;
      end
    end
  end

  assign busy = |valid_line;

  function automatic logic clips18(input logic signed [45:0] number);
    return number > 46'sd131071 || number < -46'sd131072;
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [45:0] number);
    if (number > 46'sd131071) begin
      return 18'h1FFFF;
    end else if (number < -46'sd131072) begin
      return 18'h20000;
    end
    return number[17:0];
  endfunction

  function automatic logic clips32(input logic signed [46:0] number);
    return number > 47'sh7FFFFFFF || number < -47'sh80000000;
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [46:0] number);
    if (number > 47'sh7FFFFFFF) begin
      return 32'h7FFFFFFF;
    end else if (number < -47'sh80000000) begin
      return 32'h80000000;
    end
    return number[31:0];
  endfunction

  function automatic logic [17:0] pick18(input logic [N-1:0][17:0] values, input logic [3:0] index);
    pick18 = '0;
    for (int i = 0; i < N; i++) begin
      if (index == 4'(i)) begin
        pick18 = values[i];
      end
    end
  endfunction

  function automatic logic [31:0] pick32(input logic [N-1:0][31:0] values, input logic [3:0] index);
    pick32 = '0;
    for (int i = 0; i < N; i++) begin
      if (index == 4'(i)) begin
        pick32 = values[i];
      end
    end
  endfunction

endmodule
