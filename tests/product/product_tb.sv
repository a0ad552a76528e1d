`timescale 1ns / 1ps

// one shape of the product: every pair of operands where EXHAUSTIVE is set, else corner values and +samples draws
module product_check #(
  parameter int A_WIDTH = 4,
  parameter int B_WIDTH = 4,
  parameter int WIDTH = 8,
  parameter bit EXHAUSTIVE = 1'b1
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  logic signed [A_WIDTH-1:0] a;
  logic signed [B_WIDTH-1:0] b;
  logic        [WIDTH-1:0]   sum;
  logic        [WIDTH-1:0]   carry;
  longint                    checked;
  int                        samples;

  dpd_product_1g2 #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (WIDTH)
  ) u_product (
    .clk   (clk),
    .a     (a),
    .b     (b),
    .sum   (sum),
    .carry (carry)
  );

  // inputs change on the falling edge, and the result of the last pair is checked there
  task automatic apply(input logic signed [A_WIDTH-1:0] a_next, input logic signed [B_WIDTH-1:0] b_next);
    logic [WIDTH-1:0] expected;
    logic [WIDTH-1:0] result;
    a = a_next;
    b = b_next;
    expected = WIDTH'(longint'(a_next) * longint'(b_next));
    @(negedge clk);
    result = sum + carry;
    if ($isunknown({sum, carry}) || result !== expected) begin
      errors++;
      if (errors <= 5) begin
        $display("ERROR %0dx%0d to %0d bits: %0d * %0d gives %h, expected %h", A_WIDTH, B_WIDTH, WIDTH, a_next,
                 b_next, result, expected);
      end
    end
    checked++;
  endtask

  function automatic logic [63:0] draw(input int width);
    logic [63:0] bits;
    int          pick;
    bits = {$urandom(), $urandom()};
    pick = $urandom_range(0, 9);
    case (pick)
      0: bits = 64'd0;
      1: bits = '1;
      2: bits = 64'd1 << (width - 1);
      3: bits = (64'd1 << (width - 1)) - 64'd1;
      4: bits = 64'd1;
      default: begin
      end
    endcase
    return bits;
  endfunction

  initial begin
    logic [A_WIDTH-1:0] corner_a [5];
    logic [B_WIDTH-1:0] corner_b [5];
    done = 1'b0;
    errors = 0;
    if (!$value$plusargs("samples=%d", samples)) begin
      samples = 200000;
    end
    checked = 0;
    @(negedge clk);
    if (EXHAUSTIVE) begin
      for (longint i = 0; i < (longint'(1) << A_WIDTH); i++) begin
        for (longint j = 0; j < (longint'(1) << B_WIDTH); j++) begin
          apply(A_WIDTH'(i), B_WIDTH'(j));
        end
      end
    end else begin
      // corners against corners first: most negative, zero, -1, maximum and one
      corner_a = '{A_WIDTH'(1) << (A_WIDTH - 1), '0, '1, (A_WIDTH'(1) << (A_WIDTH - 1)) - 1'b1, A_WIDTH'(1)};
      corner_b = '{B_WIDTH'(1) << (B_WIDTH - 1), '0, '1, (B_WIDTH'(1) << (B_WIDTH - 1)) - 1'b1, B_WIDTH'(1)};
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          apply(corner_a[i], corner_b[j]);
        end
      end
      for (int k = 0; k < samples; k++) begin
        apply(A_WIDTH'(draw(A_WIDTH)), B_WIDTH'(draw(B_WIDTH)));
      end
    end
    $display("%0dx%0d to %0d bits: %0d products, %0d wrong", A_WIDTH, B_WIDTH, WIDTH, checked, errors);
    done = 1'b1;
  end

endmodule

module product_tb;

  localparam int SHAPES = 16;

  logic             clk = 1'b0;
  logic [SHAPES-1:0] done;
  int               errors [SHAPES];
  int               total;

  always #1 clk = ~clk;

  // small shapes, every pair, at the full width, cut short and sign-extended
  product_check #(.A_WIDTH(1), .B_WIDTH(1), .WIDTH(2)) u_1x1 (.clk(clk), .done(done[0]), .errors(errors[0]));
  product_check #(.A_WIDTH(2), .B_WIDTH(7), .WIDTH(9)) u_2x7 (.clk(clk), .done(done[1]), .errors(errors[1]));
  product_check #(.A_WIDTH(7), .B_WIDTH(2), .WIDTH(9)) u_7x2 (.clk(clk), .done(done[2]), .errors(errors[2]));
  product_check #(.A_WIDTH(3), .B_WIDTH(5), .WIDTH(8)) u_3x5 (.clk(clk), .done(done[3]), .errors(errors[3]));
  product_check #(.A_WIDTH(5), .B_WIDTH(3), .WIDTH(6)) u_5x3 (.clk(clk), .done(done[4]), .errors(errors[4]));
  product_check #(.A_WIDTH(6), .B_WIDTH(6), .WIDTH(14)) u_6x6 (.clk(clk), .done(done[5]), .errors(errors[5]));
  product_check #(.A_WIDTH(7), .B_WIDTH(5), .WIDTH(12)) u_7x5 (.clk(clk), .done(done[6]), .errors(errors[6]));
  product_check #(.A_WIDTH(8), .B_WIDTH(8), .WIDTH(16)) u_8x8 (.clk(clk), .done(done[7]), .errors(errors[7]));
  product_check #(.A_WIDTH(9), .B_WIDTH(7), .WIDTH(10)) u_9x7 (.clk(clk), .done(done[8]), .errors(errors[8]));

  // the trainer's shapes and two more, drawn
  product_check #(.A_WIDTH(33), .B_WIDTH(19), .WIDTH(53), .EXHAUSTIVE(0)) u_33x19 (
    .clk(clk), .done(done[9]), .errors(errors[9]));
  product_check #(.A_WIDTH(33), .B_WIDTH(18), .WIDTH(53), .EXHAUSTIVE(0)) u_33x18 (
    .clk(clk), .done(done[10]), .errors(errors[10]));
  product_check #(.A_WIDTH(32), .B_WIDTH(19), .WIDTH(53), .EXHAUSTIVE(0)) u_32x19 (
    .clk(clk), .done(done[11]), .errors(errors[11]));
  product_check #(.A_WIDTH(33), .B_WIDTH(19), .WIDTH(52), .EXHAUSTIVE(0)) u_33x19_52 (
    .clk(clk), .done(done[12]), .errors(errors[12]));
  product_check #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(32), .EXHAUSTIVE(0)) u_16x16 (
    .clk(clk), .done(done[13]), .errors(errors[13]));
  product_check #(.A_WIDTH(16), .B_WIDTH(14), .WIDTH(30), .EXHAUSTIVE(0)) u_16x14 (
    .clk(clk), .done(done[14]), .errors(errors[14]));
  product_check #(.A_WIDTH(16), .B_WIDTH(14), .WIDTH(40), .EXHAUSTIVE(0)) u_16x14_40 (
    .clk(clk), .done(done[15]), .errors(errors[15]));

  initial begin
    wait (&done);
    total = 0;
    for (int k = 0; k < SHAPES; k++) begin
      total += errors[k];
    end
    if (total == 0) begin
      $display("PRODUCT PASS");
    end else begin
      $display("PRODUCT FAIL: %0d wrong products", total);
    end
    $finish;
  end

endmodule
