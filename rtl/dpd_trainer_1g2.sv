module dpd_trainer_1g2 #(
  parameter int MEMORY_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              frame_start,
  input  logic              train_enable,
  input  logic              train_continuous,
  input  logic              p_reinit,
  input  logic [7:0][31:0]  train_param,
  input  logic       [31:0] loop_gain,
  input  logic       [1:0]  decimation_phase,
  output logic              cap_start,
  output logic              cap_abandon,
  input  logic              cap_done,
  input  logic              cap_failed,
  input  logic              lb_running,
  output logic              ref_rd_en,
  output logic       [6:0]  ref_rd_addr,
  input  logic       [63:0] ref_rd_data,
  input  logic      [255:0] ref_valid_bits,
  output logic              lb_rd_en,
  output logic       [6:0]  lb_rd_addr,
  input  logic       [63:0] lb_rd_data_0,
  input  logic       [63:0] lb_rd_data_1,
  output logic              refill_req,
  input  logic              refill_grant,
  output logic              refill_we,
  output logic       [1:0]  refill_tap,
  output logic       [5:0]  refill_addr,
  output logic       [27:0] refill_wdata,
  output logic              trainer_swap_req,
  input  logic              swap_taken,
  output logic              once_done,
  output logic              busy,
  output logic              overflow,
  output logic              p_ready,
  output logic       [8:0]  update_count,
  output logic       [15:0] train_count,
  output logic       [15:0] update_interval_max,
  input  logic       [7:0]  wt_rd_addr,
  output logic       [31:0] wt_rd_data
);

  localparam int N = 3 * MEMORY_DEPTH;

  localparam logic [2:0] OP_ERROR = 3'd0;
  localparam logic [2:0] OP_ALPHA = 3'd1;
  localparam logic [2:0] OP_SCALE = 3'd2;
  localparam logic [2:0] OP_GAIN_ERROR = 3'd3;
  localparam logic [2:0] OP_GAIN = 3'd4;
  localparam logic [2:0] OP_WEIGHT = 3'd5;

  localparam int ENTRIES = N * (N + 1) / 2;
  localparam int ERROR_FIRST = 2;
  localparam int GAIN_FIRST = 5;
  localparam int PASS3_START = GAIN_FIRST + N - 3;
  localparam int SCALE_FIRST = PASS3_START + 3;
  localparam int WEIGHT_FIRST = SCALE_FIRST + (ENTRIES + 1) / 2;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    CAPTURE,
    TRAIN,
    REFILL_WAIT,
    REFILL,
    SWAP_WAIT
  } cycle_state_t;

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_PASS1,
    UPDATE_COMBINE,
    UPDATE_RECIPROCAL,
    UPDATE_GAIN
  } update_state_t;

  logic                gated_clk;
  logic                clock_enable;
  cycle_state_t        state;
  update_state_t       update_state;
  update_state_t       next_update_state;
  logic         [6:0]  step;
  logic         [6:0]  next_step;
  logic                init_started;
  logic                lambda_started;
  logic                start_regressor;

  // parameters of the training cycle
  logic         [15:0] lambda;
  logic         [17:0] inverse_lambda;
  logic         [17:0] scale_factor;
  logic         [63:0] lane0_entry;
  logic         [63:0] lane1_entry;
  logic signed  [52:0] scaled0_re;
  logic signed  [52:0] scaled0_im;
  logic signed  [52:0] scaled1_re;
  logic signed  [52:0] scaled1_im;
  logic         [31:0] p_ceiling;
  logic         [19:0] energy_floor;
  logic         [8:0]  minimum_updates;
  logic         [31:0] gain;
  logic         [1:0]  phase;
  logic                lambda_one;
  logic         [16:0] lambda_term;

  // regressor and update state
  logic                candidate;
  logic                finished;
  logic                take;
  logic [N-1:0] [17:0] window_re;
  logic [N-1:0] [17:0] window_im;
  logic [N-1:0] [17:0] u_re;
  logic [N-1:0] [17:0] u_im;
  logic         [15:0] window_reference_re;
  logic         [15:0] window_reference_im;
  logic         [15:0] reference_re;
  logic         [15:0] reference_im;
  logic [N-1:0] [31:0] g_re;
  logic [N-1:0] [31:0] g_im;
  logic [N-1:0] [39:0] sum_re;
  logic [N-1:0] [39:0] sum_im;
  logic                term0_valid;
  logic [N-1:0]        term0_select;
  logic signed  [39:0] term0_re;
  logic signed  [39:0] term0_im;
  logic                term1_valid;
  logic [N-1:0]        term1_select;
  logic signed  [39:0] term1_re;
  logic signed  [39:0] term1_im;
  logic                combining;
  logic [N-1:0]        first_select;
  logic [N-1:0]        combine_select;
  logic [N-1:0]        next_combine_select;
  logic                next_combining;
  logic                both_terms;
  logic signed  [39:0] first_re;
  logic signed  [39:0] first_im;
  logic signed  [39:0] first_sum_re;
  logic signed  [39:0] first_sum_im;
  logic signed  [39:0] second_sum_re;
  logic signed  [39:0] second_sum_im;
  logic [N-1:0] [17:0] h_re;
  logic [N-1:0] [17:0] h_im;
  logic [N-1:0] [31:0] w_re;
  logic [N-1:0] [31:0] w_im;
  logic         [3:0]  w_rotation;
  logic                combine_clipped;

  logic                init_start;
  logic                pass1_start;
  logic                pass3_start;
  logic                lane0_busy;
  logic                lane1_busy;
  logic                lane0_ceiling;
  logic                lane1_ceiling;
  logic                lane0_overflow;
  logic                lane1_overflow;
  logic                op_valid;
  logic         [2:0]  op_code;
  logic         [3:0]  op_index;
  logic                scale_mode;
  logic                next_op_valid;
  logic         [2:0]  next_op_code;
  logic         [3:0]  next_op_index;
  logic                next_scale_mode;
  logic                next_pass1_start;
  logic                next_pass3_start;
  logic                scalar_busy;
  logic                scalar_overflow;
  logic         [47:0] alpha;
  logic                reciprocal_start;
  logic         [47:0] reciprocal_value;
  logic         [17:0] mantissa;
  logic signed  [6:0]  exponent;
  logic                reciprocal_done;
  logic                refill_start;
  logic                refill_busy;
  logic                datapath_busy;
  logic                update_overflow;
  logic         [15:0] interval;
  logic                interval_running;
  logic         [15:0] take_interval;
  logic                take_measured;
  logic                commit;
  logic                gain_done;

  // clock gate, held open in reset so that every register sees it
  assign clock_enable = rst || p_reinit || state != IDLE || !p_ready || (frame_start && train_enable);

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign datapath_busy = lane0_busy || lane1_busy || scalar_busy;
  assign cap_start = state == IDLE && frame_start && train_enable && lb_running && !overflow && p_ready && !p_reinit;
  assign busy = state != IDLE && state != INIT;

  // P_REINIT ends the cycle, and the capture unit drops the capture in progress
  assign cap_abandon = state == CAPTURE && p_reinit;

  // training cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= INIT;
      init_started <= 1'b0;
      lambda_started <= 1'b0;
      start_regressor <= 1'b0;
      refill_start <= 1'b0;
      trainer_swap_req <= 1'b0;
      p_ready <= 1'b0;
      train_count <= '0;
    end else begin
      start_regressor <= 1'b0;
      refill_start <= 1'b0;
      trainer_swap_req <= 1'b0;
      if (p_reinit) begin
        state <= INIT;
        init_started <= 1'b0;
        p_ready <= 1'b0;
        train_count <= '0;
      end else begin
        case (state)
          INIT: begin
            if (!init_started) begin
              init_started <= !datapath_busy && update_state == UPDATE_IDLE;
            end else if (!datapath_busy && !init_start) begin
              state <= IDLE;
              p_ready <= 1'b1;
            end
          end
          IDLE: begin
            if (cap_start) begin
              state <= CAPTURE;
              lambda_started <= 1'b0;
            end
          end
          CAPTURE: begin
            lambda_started <= 1'b1;
            if (cap_failed) begin
              state <= IDLE;
            end else if (cap_done) begin
              state <= TRAIN;
              start_regressor <= 1'b1;
            end
          end
          TRAIN: begin
            if (update_state == UPDATE_IDLE && !start_regressor && !scalar_busy && (finished || overflow)) begin
              if (!overflow && update_count >= minimum_updates) begin
                state <= REFILL_WAIT;
              end else begin
                state <= IDLE;
              end
            end
          end
          REFILL_WAIT: begin
            if (refill_grant) begin
              state <= REFILL;
              refill_start <= 1'b1;
            end
          end
          REFILL: begin
            if (!refill_busy && !refill_start) begin
              state <= SWAP_WAIT;
              trainer_swap_req <= 1'b1;
            end
          end
          SWAP_WAIT: begin
            if (swap_taken) begin
              state <= IDLE;
              train_count <= train_count + 16'd1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign init_start = state == INIT && !init_started && !p_reinit && !datapath_busy && update_state == UPDATE_IDLE;
  assign refill_req = state == REFILL_WAIT || state == REFILL || state == SWAP_WAIT;

  // Decoded rather than registered, because the clock gate closes on the edge that leaves SWAP_WAIT, and a
  // registered pulse would stay high until the next training cycle.
  assign once_done = state == SWAP_WAIT && swap_taken && !p_reinit && !train_continuous;

  // parameters are held for the training cycle
  always_ff @(posedge gated_clk) begin
    if (cap_start) begin
      lambda <= train_param[0][15] ? train_param[0][15:0] : 16'h8000;
      p_ceiling <= train_param[2];
      energy_floor <= train_param[3][19:0];
      minimum_updates <= train_param[4][8:0];
      gain <= loop_gain;
      phase <= decimation_phase;
    end
    if (state == CAPTURE && reciprocal_done && lambda_started) begin
      inverse_lambda <= mantissa;
    end
    scale_factor <= lambda_one ? 18'h08000 : inverse_lambda;
    lambda_term <= lambda_one ? 17'h1_0000 : {1'b0, lambda};
  end

  // update sequence
  assign take = state == TRAIN && update_state == UPDATE_IDLE && candidate && !overflow && !start_regressor;

  always_comb begin
    next_update_state = update_state;
    next_step = step + 7'd1;
    case (update_state)
      UPDATE_IDLE: begin
        if (take) begin
          next_update_state = UPDATE_PASS1;
          next_step = '0;
        end
      end
      UPDATE_PASS1: begin
        if (step >= 7'(ERROR_FIRST + N) && !datapath_busy) begin
          next_update_state = overflow ? UPDATE_IDLE : UPDATE_COMBINE;
          next_step = '0;
        end
      end
      UPDATE_COMBINE: begin
        if (step >= 7'(N + 2) && !scalar_busy) begin
          next_update_state = UPDATE_RECIPROCAL;
          next_step = '0;
        end
      end
      UPDATE_RECIPROCAL: begin
        if (reciprocal_done && step != 7'd0) begin
          next_update_state = UPDATE_GAIN;
          next_step = '0;
        end
      end
      UPDATE_GAIN: begin
        if (gain_done) begin
          next_update_state = UPDATE_IDLE;
        end
      end
      default: begin
        next_update_state = UPDATE_IDLE;
      end
    endcase
    if (rst || p_reinit) begin
      next_update_state = UPDATE_IDLE;
      next_step = '0;
    end
  end

  // The next update may start while the last weights of this one are still in the scalar unit, once every weight
  // operation is issued and both lanes are idle. Its e products start ERROR_FIRST cycles into pass 1, after the
  // last weight result has turned w. A weight that clips then sets OVERFLOW during pass 1 of the next update, which
  // is abandoned before it writes anything or is counted.
  assign gain_done = update_state == UPDATE_GAIN && step >= 7'(WEIGHT_FIRST + N) && !lane0_busy && !lane1_busy;
  assign commit = update_state == UPDATE_PASS1 && next_update_state == UPDATE_COMBINE;

  // operations of the next cycle, decoded one cycle ahead into registers
  always_comb begin
    next_op_valid = 1'b0;
    next_op_code = OP_ERROR;
    next_op_index = next_step[3:0];
    next_scale_mode = 1'b0;
    next_pass1_start = next_update_state == UPDATE_PASS1 && next_step == 7'd0;
    next_pass3_start = next_update_state == UPDATE_GAIN && next_step == 7'(PASS3_START);
    next_combining = next_update_state == UPDATE_COMBINE && next_step < 7'(N);
    for (int i = 0; i < N; i++) begin
      next_combine_select[i] = next_step == 7'(i);
    end
    case (next_update_state)
      UPDATE_PASS1: begin
        next_op_valid = next_step >= 7'(ERROR_FIRST) && next_step < 7'(ERROR_FIRST + N);
        next_op_index = 4'(next_step - 7'(ERROR_FIRST));
      end
      UPDATE_COMBINE: begin
        next_op_valid = next_step >= 7'd1 && next_step <= 7'(N);
        next_op_code = OP_ALPHA;
        next_op_index = 4'(next_step - 7'd1);
      end
      UPDATE_GAIN: begin
        next_scale_mode = next_step >= 7'(SCALE_FIRST) && next_step < 7'(WEIGHT_FIRST);
        if (next_step == 7'd0) begin
          next_op_valid = 1'b1;
          next_op_code = OP_SCALE;
        end else if (next_step == 7'd1) begin
          next_op_valid = 1'b1;
          next_op_code = OP_GAIN_ERROR;
        end else if (next_step >= 7'(GAIN_FIRST) && next_step < 7'(GAIN_FIRST + N)) begin
          next_op_valid = 1'b1;
          next_op_code = OP_GAIN;
          next_op_index = 4'(next_step - 7'(GAIN_FIRST));
        end else if (next_step >= 7'(WEIGHT_FIRST) && next_step < 7'(WEIGHT_FIRST + N)) begin
          next_op_valid = 1'b1;
          next_op_code = OP_WEIGHT;
          next_op_index = 4'(next_step - 7'(WEIGHT_FIRST));
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    update_state <= next_update_state;
    step <= next_step;
    op_code <= next_op_code;
    op_index <= next_op_index;
    combine_select <= next_combine_select;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      scale_mode <= 1'b0;
      pass1_start <= 1'b0;
      pass3_start <= 1'b0;
      combining <= 1'b0;
    end else begin
      op_valid <= next_op_valid;
      scale_mode <= next_scale_mode;
      pass1_start <= next_pass1_start;
      pass3_start <= next_pass3_start;
      combining <= next_combining;
    end
  end

  assign reciprocal_start = (update_state == UPDATE_RECIPROCAL && step == 7'd0) || (state == CAPTURE && !lambda_started);
  assign reciprocal_value = state == CAPTURE ? {28'd0, lambda, 4'd0} : {27'd0, lambda_term, 4'd0} + alpha;

  // regressor of the update
  always_ff @(posedge gated_clk) begin
    if (take) begin
      u_re <= window_re;
      u_im <= window_im;
      reference_re <= window_reference_re;
      reference_im <= window_reference_im;
    end
  end

  // g, summed from the products of both lanes, then saturated in place one element a cycle in pass 2
  assign first_select = combining ? combine_select : term0_select;
  assign both_terms = term1_valid && (term1_select & term0_select) != '0;
  assign first_re = element(sum_re, first_select);
  assign first_im = element(sum_im, first_select);
  assign first_sum_re = first_re + (term0_valid ? term0_re : 40'sd0) + (both_terms ? term1_re : 40'sd0);
  assign first_sum_im = first_im + (term0_valid ? term0_im : 40'sd0) + (both_terms ? term1_im : 40'sd0);
  assign second_sum_re = element(sum_re, term1_select) + term1_re;
  assign second_sum_im = element(sum_im, term1_select) + term1_im;
  assign combine_clipped = combining && (clips(first_re) || clips(first_im));

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < N; i++) begin
      if (pass1_start) begin
        sum_re[i] <= '0;
        sum_im[i] <= '0;
      end else if (combining) begin
        if (combine_select[i]) begin
          sum_re[i] <= 40'($signed(saturate(first_re)));
          sum_im[i] <= 40'($signed(saturate(first_im)));
        end
      end else if (term0_valid && term0_select[i]) begin
        sum_re[i] <= first_sum_re;
        sum_im[i] <= first_sum_im;
      end else if (term1_valid && term1_select[i]) begin
        sum_re[i] <= second_sum_re;
        sum_im[i] <= second_sum_im;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      g_re[i] = sum_re[i][31:0];
      g_im[i] = sum_im[i][31:0];
    end
  end

  // ceiling, overflow and counts
  assign overflow = update_overflow || scalar_overflow;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_count <= '0;
    end else if (cap_start) begin
      update_count <= '0;
    end else if (commit) begin
      update_count <= update_count + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || p_reinit) begin
      lambda_one <= 1'b0;
      update_overflow <= 1'b0;
      update_interval_max <= '0;
      interval <= '0;
      interval_running <= 1'b0;
      take_interval <= '0;
      take_measured <= 1'b0;
    end else begin
      if (gain_done) begin
        lambda_one <= lane0_ceiling || lane1_ceiling;
        if (lane0_overflow || lane1_overflow) begin
          update_overflow <= 1'b1;
        end
      end
      if (combine_clipped) begin
        update_overflow <= 1'b1;
      end
      if (cap_start) begin
        interval_running <= 1'b0;
      end else if (take) begin
        interval_running <= 1'b1;
        take_interval <= interval;
        take_measured <= interval_running;
      end
      if (commit && take_measured && take_interval > update_interval_max) begin
        update_interval_max <= take_interval;
      end
      if (take) begin
        interval <= 16'd1;
      end else if (interval != 16'hFFFF) begin
        interval <= interval + 16'd1;
      end
    end
  end

  dpd_regressor #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_regressor (
    .clk              (gated_clk),
    .rst              (rst),
    .start            (start_regressor),
    .take             (take),
    .loop_gain        (gain),
    .decimation_phase (phase),
    .energy_floor     (energy_floor),
    .ref_rd_en        (ref_rd_en),
    .ref_rd_addr      (ref_rd_addr),
    .ref_rd_data      (ref_rd_data),
    .ref_valid_bits   (ref_valid_bits),
    .lb_rd_en         (lb_rd_en),
    .lb_rd_addr       (lb_rd_addr),
    .lb_rd_data_0     (lb_rd_data_0),
    .lb_rd_data_1     (lb_rd_data_1),
    .candidate        (candidate),
    .finished         (finished),
    .u_re             (window_re),
    .u_im             (window_im),
    .reference_re     (window_reference_re),
    .reference_im     (window_reference_im)
  );

  dpd_mac_lane_1g2 #(
    .MEMORY_DEPTH (MEMORY_DEPTH),
    .LANE         (0)
  ) u_lane0 (
    .clk            (gated_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_start     (init_start),
    .pass1_start    (pass1_start),
    .pass3_start    (pass3_start),
    .p_init         (train_param[1]),
    .p_ceiling      (p_ceiling),
    .u_re           (u_re),
    .u_im           (u_im),
    .g_re           (g_re),
    .g_im           (g_im),
    .h_re           (h_re),
    .h_im           (h_im),
    .scaled_re      (scaled0_re),
    .scaled_im      (scaled0_im),
    .entry_data     (lane0_entry),
    .term_valid     (term0_valid),
    .term_select    (term0_select),
    .term_re        (term0_re),
    .term_im        (term0_im),
    .busy           (lane0_busy),
    .ceiling_hit    (lane0_ceiling),
    .overflow       (lane0_overflow)
  );

  dpd_mac_lane_1g2 #(
    .MEMORY_DEPTH (MEMORY_DEPTH),
    .LANE         (1)
  ) u_lane1 (
    .clk            (gated_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .init_start     (init_start),
    .pass1_start    (pass1_start),
    .pass3_start    (pass3_start),
    .p_init         (train_param[1]),
    .p_ceiling      (p_ceiling),
    .u_re           (u_re),
    .u_im           (u_im),
    .g_re           (g_re),
    .g_im           (g_im),
    .h_re           (h_re),
    .h_im           (h_im),
    .scaled_re      (scaled1_re),
    .scaled_im      (scaled1_im),
    .entry_data     (lane1_entry),
    .term_valid     (term1_valid),
    .term_select    (term1_select),
    .term_re        (term1_re),
    .term_im        (term1_im),
    .busy           (lane1_busy),
    .ceiling_hit    (lane1_ceiling),
    .overflow       (lane1_overflow)
  );

  dpd_scalar_unit_1g2 #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_scalar (
    .clk            (gated_clk),
    .rst            (rst),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_index       (op_index),
    .weight_init    (init_start),
    .clear_overflow (p_reinit),
    .scale_mode     (scale_mode),
    .entry0         (lane0_entry),
    .entry1         (lane1_entry),
    .u_re           (u_re),
    .u_im           (u_im),
    .g_re           (g_re),
    .g_im           (g_im),
    .reference_re   (reference_re),
    .reference_im   (reference_im),
    .mantissa       (mantissa),
    .exponent       (exponent),
    .inverse_lambda (scale_factor),
    .w_re           (w_re),
    .w_im           (w_im),
    .w_rotation     (w_rotation),
    .h_re           (h_re),
    .h_im           (h_im),
    .scaled0_re     (scaled0_re),
    .scaled0_im     (scaled0_im),
    .scaled1_re     (scaled1_re),
    .scaled1_im     (scaled1_im),
    .alpha          (alpha),
    .busy           (scalar_busy),
    .overflow       (scalar_overflow)
  );

  dpd_reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst      (rst),
    .start    (reciprocal_start),
    .value    (reciprocal_value),
    .mantissa (mantissa),
    .exponent (exponent),
    .done     (reciprocal_done)
  );

  dpd_refill #(
    .MEMORY_DEPTH (MEMORY_DEPTH)
  ) u_refill (
    .clk          (gated_clk),
    .rst          (rst),
    .start        (refill_start),
    .w_re         (w_re),
    .w_im         (w_im),
    .refill_we    (refill_we),
    .refill_tap   (refill_tap),
    .refill_addr  (refill_addr),
    .refill_wdata (refill_wdata),
    .busy         (refill_busy)
  );

  // weight readback on the free-running clock
  logic [7:0] readback_address;
  logic [4:0] readback_offset;
  logic [3:0] readback_index;

  assign readback_offset = 5'(readback_address[4:1]) - 5'(w_rotation);
  assign readback_index = readback_offset[4] ? 4'(readback_offset + 5'(N)) : readback_offset[3:0];

  always_ff @(posedge clk) begin
    readback_address <= wt_rd_addr;
    if (readback_address[7:1] >= 7'(N)) begin
      wt_rd_data <= '0;
    end else if (readback_address[0]) begin
      wt_rd_data <= pick32(w_im, readback_index);
    end else begin
      wt_rd_data <= pick32(w_re, readback_index);
    end
  end

  function automatic logic signed [39:0] element(input logic [N-1:0][39:0] values, input logic [N-1:0] select);
    element = '0;
    for (int i = 0; i < N; i++) begin
      element = element | (select[i] ? values[i] : 40'd0);
    end
  endfunction

  function automatic logic clips(input logic signed [39:0] value);
    return value > 40'sh7FFFFFFF || value < -40'sh80000000;
  endfunction

  function automatic logic [31:0] saturate(input logic signed [39:0] value);
    if (value > 40'sh7FFFFFFF) begin
      return 32'h7FFFFFFF;
    end else if (value < -40'sh80000000) begin
      return 32'h80000000;
    end
    return value[31:0];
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
