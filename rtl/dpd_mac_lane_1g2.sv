module dpd_mac_lane_1g2 #(
  parameter int MEMORY_DEPTH = 3,
  parameter int LANE = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 init_start,
  input  logic                                 pass1_start,
  input  logic                                 pass3_start,
  input  logic                          [31:0] p_init,
  input  logic                          [31:0] p_ceiling,
  input  logic [3*MEMORY_DEPTH-1:0]     [17:0] u_re,
  input  logic [3*MEMORY_DEPTH-1:0]     [17:0] u_im,
  input  logic [3*MEMORY_DEPTH-1:0]     [31:0] g_re,
  input  logic [3*MEMORY_DEPTH-1:0]     [31:0] g_im,
  input  logic [3*MEMORY_DEPTH-1:0]     [17:0] h_re,
  input  logic [3*MEMORY_DEPTH-1:0]     [17:0] h_im,
  input  logic signed                   [52:0] scaled_re,
  input  logic signed                   [52:0] scaled_im,
  output logic                          [63:0] entry_data,
  output logic                                 term_valid,
  output logic [3*MEMORY_DEPTH-1:0]            term_select,
  output logic signed                   [39:0] term_re,
  output logic signed                   [39:0] term_im,
  output logic                                 busy,
  output logic                                 ceiling_hit,
  output logic                                 overflow
);

  localparam int N = 3 * MEMORY_DEPTH;
  localparam int ENTRIES = N * (N + 1) / 2;
  localparam int COUNT = (ENTRIES + 1 - LANE) / 2;

  typedef logic [63:0][3:0] index_table_t;

  // row and column of each address; entry e = 2 a + LANE in row order
  function automatic index_table_t entry_rows(input int column_select);
    index_table_t table_out;
    int row;
    int column;
    int entry;
    entry = 0;
    table_out = '0;
    for (row = 0; row < N; row++) begin
      for (column = row; column < N; column++) begin
        if (entry % 2 == LANE) begin
          table_out[entry / 2] = 4'(column_select != 0 ? column : row);
        end
        entry++;
      end
    end
    return table_out;
  endfunction

  localparam index_table_t ROW_OF = entry_rows(0);
  localparam index_table_t COLUMN_OF = entry_rows(1);

  logic        [5:0]  read_address;
  logic        [5:0]  current_address;
  logic               read_enable;
  logic               read_valid;
  logic               second_op;
  logic               pass1_active;
  logic               pass3_active;
  logic               init_active;
  logic               pass3_mode;
  logic        [5:0]  init_address;
  logic        [63:0] read_data;
  logic        [3:0]  current_row;
  logic        [3:0]  current_column;
  logic               current_diagonal;

  logic               fire_pass1;
  logic               fire_second;
  logic               issue_next;
  logic        [63:0] read_data_stage;
  logic               fire_stage;
  logic               second_stage;
  logic               pass3_stage;
  logic        [3:0]  operand_index;
  logic        [3:0]  target_index;
  logic        [5:0]  address_stage;
  logic               diagonal_stage;

  logic signed [31:0] operand_a_re;
  logic signed [31:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic               operand_conjugate;
  logic        [51:0] operand_round;
  logic        [1:0]  round_line;
  logic signed [52:0] product_re;
  logic signed [52:0] product_im;

  logic        [2:0]  accumulate_line;
  logic        [3:0]  target_line [2];
  logic        [N-1:0] target_select;
  logic        [2:0]  write_line;
  logic        [5:0]  address_line [3];
  logic        [2:0]  diagonal_line;

  logic signed [40:0] difference_re;
  logic signed [40:0] difference_im;
  logic               write_enable;
  logic        [5:0]  write_address;
  logic        [63:0] write_data;
  logic               write_diagonal;
  logic               write_clipped;

  assign current_row = ROW_OF[current_address];
  assign current_column = COLUMN_OF[current_address];
  assign current_diagonal = current_row == current_column;

  // pass 1: an off-diagonal entry gives two products, P_ij u_j into g_i, then conj(P_ij) u_i into g_j
  assign fire_pass1 = pass1_active && read_valid;
  assign fire_second = fire_pass1 && !current_diagonal && second_op;
  assign issue_next = (pass1_active && (!read_valid || current_diagonal || second_op)) || pass3_active;
  assign read_enable = issue_next && read_address < 6'(COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass1_active <= 1'b0;
      pass3_active <= 1'b0;
      init_active <= 1'b0;
      read_valid <= 1'b0;
      second_op <= 1'b0;
      read_address <= '0;
      current_address <= '0;
      init_address <= '0;
    end else begin
      if (pass1_start || pass3_start) begin
        pass1_active <= pass1_start;
        pass3_active <= pass3_start;
        read_address <= '0;
        read_valid <= 1'b0;
        second_op <= 1'b0;
      end else if (pass1_active) begin
        if (issue_next) begin
          read_valid <= read_enable;
          second_op <= 1'b0;
          current_address <= read_address;
          read_address <= read_address + 6'd1;
          if (!read_enable) begin
            pass1_active <= 1'b0;
          end
        end else begin
          second_op <= 1'b1;
        end
      end else if (pass3_active) begin
        read_valid <= read_enable;
        current_address <= read_address;
        read_address <= read_address + 6'd1;
        if (!read_enable) begin
          pass3_active <= 1'b0;
        end
      end else begin
        read_valid <= 1'b0;
      end
      if (init_start) begin
        init_active <= 1'b1;
        init_address <= '0;
      end else if (init_active) begin
        init_address <= init_address + 6'd1;
        if (init_address == 6'(COUNT - 1)) begin
          init_active <= 1'b0;
        end
      end
    end
  end

  // the macro output goes straight into registers
  always_ff @(posedge clk) begin
    read_data_stage <= read_data;
    second_stage <= fire_second;
    operand_index <= fire_second ? current_row : current_column;
    target_index <= fire_second ? current_column : current_row;
    address_stage <= current_address;
    diagonal_stage <= current_diagonal;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire_stage <= 1'b0;
      pass3_stage <= 1'b0;
    end else begin
      fire_stage <= fire_pass1;
      pass3_stage <= read_valid && pass3_mode;
    end
  end

  // operands, registered inside the multiplier; pass 1 takes P and u at the operand index, conjugating P for the
  // second product of an entry, and pass 3 takes conj(g) at the operand index and h at the target row
  always_comb begin
    if (!pass3_mode) begin
      operand_a_re = read_data_stage[63:32];
      operand_a_im = read_data_stage[31:0];
      operand_b_re = pick18(u_re, operand_index);
      operand_b_im = pick18(u_im, operand_index);
    end else begin
      operand_a_re = pick32(g_re, operand_index);
      operand_a_im = pick32(g_im, operand_index);
      operand_b_re = pick18(h_re, target_index);
      operand_b_im = pick18(h_im, target_index);
    end
  end

  assign operand_conjugate = pass3_mode || second_stage;

  always_ff @(posedge clk) begin
    round_line <= {round_line[0], pass3_mode};
  end

  assign operand_round = round_line[1] ? 52'h1000 : 52'h4000;

  dpd_complex_multiplier_1g2 u_multiplier (
    .clk        (clk),
    .a_re       (operand_a_re),
    .a_im       (operand_a_im),
    .conjugate  (operand_conjugate),
    .b_re       (operand_b_re),
    .b_im       (operand_b_im),
    .round_add  (operand_round),
    .product_re (product_re),
    .product_im (product_im)
  );

  // stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_line <= '0;
      write_line <= '0;
    end else begin
      accumulate_line <= {accumulate_line[1:0], fire_stage};
      write_line <= {write_line[1:0], pass3_stage};
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      pass3_mode <= 1'b0;
    end else if (pass1_start) begin
      pass3_mode <= 1'b0;
    end else if (pass3_start) begin
      pass3_mode <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    target_line[0] <= target_index;
    target_line[1] <= target_line[0];
    for (int i = 0; i < N; i++) begin
      target_select[i] <= target_line[1] == 4'(i);
    end
    address_line[0] <= address_stage;
    address_line[1] <= address_line[0];
    address_line[2] <= address_line[1];
    diagonal_line[0] <= diagonal_stage;
    diagonal_line[1] <= diagonal_line[0];
    diagonal_line[2] <= diagonal_line[1];
  end

  // pass 1 products, accumulated into g outside the lane
  assign term_valid = accumulate_line[2];
  assign term_select = target_select;
  assign term_re = 40'(product_re >>> 15);
  assign term_im = 40'(product_im >>> 15);

  // pass 3: P / lambda - h_i conj(g_j), with P / lambda formed in the scalar unit
  assign entry_data = read_data_stage;

  assign difference_re = 41'(scaled_re >>> 15) - 41'(product_re >>> 13);
  assign difference_im = 41'(scaled_im >>> 15) - 41'(product_im >>> 13);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_clipped <= 1'b0;
      write_diagonal <= 1'b0;
    end else begin
      write_enable <= write_line[2] || init_active;
      write_clipped <= write_line[2] && (clips(difference_re) || (clips(difference_im) && !diagonal_line[2]));
      write_diagonal <= write_line[2] && diagonal_line[2];
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      write_address <= init_address;
      write_data <= ROW_OF[init_address] == COLUMN_OF[init_address] ? {p_init, 32'd0} : 64'd0;
    end else begin
      write_address <= address_line[2];
      write_data[63:32] <= saturate(difference_re);
      write_data[31:0] <= diagonal_line[2] ? 32'd0 : saturate(difference_im);
    end
  end

  function automatic logic clips(input logic signed [40:0] value);
    return value > 41'sh7FFFFFFF || value < -41'sh80000000;
  endfunction

  function automatic logic [31:0] saturate(input logic signed [40:0] value);
    if (value > 41'sh7FFFFFFF) begin
      return 32'h7FFFFFFF;
    end else if (value < -41'sh80000000) begin
      return 32'h80000000;
    end
    return value[31:0];
  endfunction

  // ceiling and overflow of this pass
  always_ff @(posedge clk) begin
    if (rst || pass3_start) begin
      ceiling_hit <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (write_diagonal && $signed(write_data[63:32]) >= $signed(p_ceiling)) begin
        ceiling_hit <= 1'b1;
      end
      if (write_clipped) begin
        overflow <= 1'b1;
      end
    end
  end

  assign busy = pass1_active || pass3_active || init_active || read_valid || fire_stage || pass3_stage
              || (|accumulate_line) || (|write_line)
              || write_enable;

  // each port of the covariance file is clocked only in its own access cycles, and throughout reset
  logic write_clk;
  logic read_clk;

  dpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  dpd_rf_64x64 u_covariance (
    .wclk  (write_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wmask ({64{1'b1}}),
    .wdata (write_data),
    .rclk  (read_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data)
  );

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
