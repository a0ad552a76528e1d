module dpd_predistorter_1g2 #(
  parameter int MEMORY_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic        pd_enable,
  input  logic        active_set,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [1:0]  tbl_tap,
  input  logic [5:0]  tbl_addr,
  input  logic [27:0] tbl_wdata,
  output logic [27:0] tbl_rdata,
  output logic [31:0] output_data,
  output logic        output_valid
);

  localparam int SUM_WIDTH = 31 + $clog2(MEMORY_DEPTH);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 12;
  localparam logic [27:0] UNIT_GAIN = {14'd4096, 14'd0};
  localparam logic signed [ROUNDED_WIDTH-1:0] LARGEST = 32767;
  localparam logic signed [ROUNDED_WIDTH-1:0] SMALLEST = -32768;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [31:0]        square_i_sum;
  logic [31:0]        square_i_carry;
  logic [31:0]        square_q_sum;
  logic [31:0]        square_q_carry;
  logic [63:0]        first_power;
  logic [63:0]        last_power;
  logic [31:0]        power;
  logic [7:0]         power_top;
  logic [5:0]         tap_address [MEMORY_DEPTH];
  logic [31:0]        early_sample [3];
  logic [31:0]        tap_sample [MEMORY_DEPTH];
  logic [27:0]        gain [MEMORY_DEPTH];
  logic [27:0]        port_rdata [MEMORY_DEPTH];
  logic [27:0]        port_rdata_any;
  logic [8:0]         valid_line;
  logic [1:0]         read_pick;
  logic               bypass;

  logic signed [30:0]        part_i [MEMORY_DEPTH];
  logic signed [30:0]        part_q [MEMORY_DEPTH];
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;
  logic [15:0]        low_i;
  logic [15:0]        low_q;
  logic [1:0]         clip_i;
  logic [1:0]         clip_q;

  assign sample_i = sample_data[31:16];
  assign sample_q = sample_data[15:0];

  // envelope power, the squares in carry-save form
  dpd_product_1g2 #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_square_i (
    .clk   (clk),
    .a     (sample_i),
    .b     (sample_i),
    .sum   (square_i_sum),
    .carry (square_i_carry)
  );

  dpd_product_1g2 #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_square_q (
    .clk   (clk),
    .a     (sample_q),
    .b     (sample_q),
    .sum   (square_q_sum),
    .carry (square_q_carry)
  );

  // I^2 + Q^2 is at most 2^31, so the sum of the pairs modulo 2^32 is exact
  assign first_power = compress_power(square_i_sum, square_i_carry, square_q_sum);
  assign last_power = compress_power(first_power[31:0], first_power[63:32], square_q_carry);
  assign power = last_power[31:0] + last_power[63:32];
  assign power_top = 8'(power >> 24);

  // table address, and its delay line for the later taps
  always_ff @(posedge clk) begin
    if (power_top[7:6] != 2'b00) begin
      tap_address[0] <= 6'd63;
    end else begin
      tap_address[0] <= power_top[5:0];
    end
    for (int m = 1; m < MEMORY_DEPTH; m++) begin
      tap_address[m] <= tap_address[m - 1];
    end
  end

  // sample delay line, aligned with the gain registers
  always_ff @(posedge clk) begin
    early_sample[0] <= sample_data;
    early_sample[1] <= early_sample[0];
    early_sample[2] <= early_sample[1];
    tap_sample[0] <= early_sample[2];
    for (int m = 1; m < MEMORY_DEPTH; m++) begin
      tap_sample[m] <= tap_sample[m - 1];
    end
  end

  // set and bypass of the sample whose address the banks latch now, the same for every tap
  always_ff @(posedge clk) begin
    read_pick <= {active_set, ~active_set} & {2{pd_enable}};
    bypass <= ~pd_enable;
  end

  // tables
  for (genvar m = 0; m < MEMORY_DEPTH; m++) begin : g_tap
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [13:0] g_i;
    logic signed [13:0] g_q;
    logic [30:0]        sum_ii;
    logic [30:0]        carry_ii;
    logic [30:0]        sum_qq;
    logic [30:0]        carry_qq;
    logic [30:0]        sum_iq;
    logic [30:0]        carry_iq;
    logic [30:0]        sum_qi;
    logic [30:0]        carry_qi;
    logic [61:0]        first_i;
    logic [61:0]        last_i;
    logic [61:0]        first_q;
    logic [61:0]        last_q;

    dpd_table_bank #(
      .BYPASS_GAIN (m == 0 ? UNIT_GAIN : 28'd0)
    ) u_table (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .active_set   (active_set),
      .pd_enable    (pd_enable),
      .read_address (tap_address[m]),
      .read_pick    (read_pick),
      .bypass       (bypass),
      .port_write   (tbl_we && tbl_tap == 2'(m)),
      .port_read    (tbl_re && tbl_tap == 2'(m)),
      .port_address (tbl_addr),
      .port_wdata   (tbl_wdata),
      .gain         (gain[m]),
      .port_rdata   (port_rdata[m])
    );

    // complex gain
    assign x_i = tap_sample[m][31:16];
    assign x_q = tap_sample[m][15:0];
    assign g_i = gain[m][27:14];
    assign g_q = gain[m][13:0];

    dpd_product_1g2 #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (31)
    ) u_product_ii (
      .clk   (clk),
      .a     (x_i),
      .b     (g_i),
      .sum   (sum_ii),
      .carry (carry_ii)
    );

    dpd_product_1g2 #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (31)
    ) u_product_qq (
      .clk   (clk),
      .a     (x_q),
      .b     (g_q),
      .sum   (sum_qq),
      .carry (carry_qq)
    );

    dpd_product_1g2 #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (31)
    ) u_product_iq (
      .clk   (clk),
      .a     (x_i),
      .b     (g_q),
      .sum   (sum_iq),
      .carry (carry_iq)
    );

    dpd_product_1g2 #(
      .A_WIDTH (16),
      .B_WIDTH (14),
      .WIDTH   (31)
    ) u_product_qi (
      .clk   (clk),
      .a     (x_q),
      .b     (g_i),
      .sum   (sum_qi),
      .carry (carry_qi)
    );

    // Each part fits 31 bits, so it is the pairs' sum modulo 2^31. The subtracted pair enters inverted, and the free
    // bit 0 of each carry word takes one of its two +1.
    assign first_i = compress_part(sum_ii, carry_ii, ~sum_qq, 1'b1);
    assign last_i = compress_part(first_i[30:0], first_i[61:31], ~carry_qq, 1'b1);
    assign first_q = compress_part(sum_iq, carry_iq, sum_qi, 1'b0);
    assign last_q = compress_part(first_q[30:0], first_q[61:31], carry_qi, 1'b0);

    always_ff @(posedge clk) begin
      part_i[m] <= last_i[30:0] + last_i[61:31];
      part_q[m] <= last_q[30:0] + last_q[61:31];
    end
  end

  // tap sum and rounding
  always_comb begin
    sum_i = SUM_WIDTH'(2048);
    sum_q = SUM_WIDTH'(2048);
    for (int m = 0; m < MEMORY_DEPTH; m++) begin
      sum_i = sum_i + SUM_WIDTH'(part_i[m]);
      sum_q = sum_q + SUM_WIDTH'(part_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    rounded_i <= sum_i[SUM_WIDTH-1:12];
    rounded_q <= sum_q[SUM_WIDTH-1:12];
  end

  // range check, then saturation
  always_ff @(posedge clk) begin
    low_i <= rounded_i[15:0];
    low_q <= rounded_q[15:0];
    clip_i <= {rounded_i > LARGEST, rounded_i < SMALLEST};
    clip_q <= {rounded_q > LARGEST, rounded_q < SMALLEST};
  end

  always_ff @(posedge clk) begin
    output_data[31:16] <= clip(low_i, clip_i);
    output_data[15:0] <= clip(low_q, clip_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[7:0], sample_valid};
    end
  end

  assign output_valid = valid_line[8];

  // shadow table reads
  always_comb begin
    port_rdata_any = '0;
    for (int m = 0; m < MEMORY_DEPTH; m++) begin
      port_rdata_any = port_rdata_any | port_rdata[m];
    end
  end

  always_ff @(posedge clk) begin
    tbl_rdata <= port_rdata_any;
  end

  // three to two, the carries one place up in the upper half
  function automatic logic [63:0] compress_power(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] carries;
    carries = (x & y) | (x & z) | (y & z);
    return {carries << 1, x ^ y ^ z};
  endfunction

  function automatic logic [61:0] compress_part(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z,
                                                input logic carry_in);
    logic [30:0] carries;
    carries = (x & y) | (x & z) | (y & z);
    return {(carries << 1) | 31'(carry_in), x ^ y ^ z};
  endfunction

  function automatic logic [15:0] clip(input logic [15:0] value, input logic [1:0] range);
    if (range[1]) begin
      return 16'h7fff;
    end else if (range[0]) begin
      return 16'h8000;
    end else begin
      return value;
    end
  endfunction

endmodule
