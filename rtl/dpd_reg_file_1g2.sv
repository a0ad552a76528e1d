module dpd_reg_file_1g2 #(
  parameter int MEMORY_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             req,
  input  logic             write,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  output logic             resp_valid,
  output logic [1:0]       resp,
  output logic [31:0]      rdata,

  input  logic             frame_ahead,
  input  logic             frame_start,
  input  logic             apply_take,
  output logic             apply_pending,
  output logic [31:0]      staged_freq_a,
  output logic [31:0]      staged_freq_b,
  output logic [2:0]       staged_delay_a,
  output logic [2:0]       staged_delay_b,
  output logic             staged_clear_a,
  output logic             staged_clear_b,
  output logic [31:0]      start_phase_a,
  output logic [31:0]      start_phase_b,

  output logic             pd_enable,
  output logic             dac_muted,
  output logic             train_enable,
  output logic             train_continuous,
  output logic             p_reinit,
  output logic [15:0]      frame_length,
  output logic [11:0]      capture_offset,
  output logic [9:0]       loop_delay,
  output logic [1:0]       decimation_phase,
  output logic [31:0]      loop_gain,
  output logic [7:0][31:0] train_param,

  output logic             active_set,
  output logic             swap_taken,
  input  logic             refill_req,
  output logic             refill_grant,
  input  logic             refill_we,
  input  logic [1:0]       refill_tap,
  input  logic [5:0]       refill_addr,
  input  logic [27:0]      refill_wdata,
  input  logic             trainer_swap_req,
  input  logic             once_done,
  output logic             tbl_we,
  output logic             tbl_re,
  output logic [1:0]       tbl_tap,
  output logic [5:0]       tbl_addr,
  output logic [27:0]      tbl_wdata,
  input  logic [27:0]      tbl_rdata,

  input  logic             train_busy,
  input  logic             overflow,
  input  logic             p_ready,
  input  logic [8:0]       update_count,
  input  logic [15:0]      train_count,
  input  logic [15:0]      update_interval_max,
  output logic [7:0]       wt_rd_addr,
  input  logic [31:0]      wt_rd_data,
  input  logic             lb_running
);

  localparam logic [1:0] RESULT_DONE = 2'b01;
  localparam logic [1:0] RESULT_REFUSED = 2'b10;
  localparam logic [1:0] RESULT_NONE = 2'b11;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_TRAINER = 2'd1;
  localparam logic [1:0] OWNER_HOST = 2'd2;

  localparam logic [1:0] SOURCE_PLAIN = 2'd0;
  localparam logic [1:0] SOURCE_TABLE = 2'd1;
  localparam logic [1:0] SOURCE_WEIGHT = 2'd2;

  localparam logic [15:0] ADDR_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND = 16'h0011;
  localparam logic [15:0] ADDR_STATUS = 16'h0012;
  localparam logic [15:0] ADDR_FRAME_LENGTH = 16'h0013;
  localparam logic [15:0] ADDR_CAPTURE_OFFSET = 16'h0014;
  localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0015;
  localparam logic [15:0] ADDR_DECIMATION_PHASE = 16'h0016;
  localparam logic [15:0] ADDR_LOOP_GAIN = 16'h0017;
  localparam logic [15:0] ADDR_NCO_A_FREQ = 16'h0020;
  localparam logic [15:0] ADDR_NCO_A_START = 16'h0021;
  localparam logic [15:0] ADDR_NCO_B_FREQ = 16'h0022;
  localparam logic [15:0] ADDR_NCO_B_START = 16'h0023;
  localparam logic [15:0] ADDR_ALIGN_DELAY = 16'h0024;
  localparam logic [15:0] ADDR_PHASE_CLEAR = 16'h0025;
  localparam logic [15:0] ADDR_UPDATE_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_TRAIN_COUNT = 16'h0029;
  localparam logic [15:0] ADDR_UPDATE_INTERVAL_MAX = 16'h002A;

  localparam logic [7:0][31:0] TRAIN_PARAM_RESET = {
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0000,
    32'h0000_0040,
    32'h0000_0021,
    32'h2000_0000,
    32'h0100_0000,
    32'h0000_FD71
  };

  // bits of each parameter that the register map lists; the others read 0
  localparam logic [7:0][31:0] TRAIN_PARAM_FIELDS = {
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h0000_01FF,
    32'h000F_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h0000_FFFF
  };

  // address decode
  logic is_table;
  logic is_weight;
  logic is_param;
  logic is_plain;
  logic write_plain;
  logic write_table;
  logic write_command;

  assign is_table = (addr[15:8] == 8'h10) && (32'(addr[7:6]) < MEMORY_DEPTH);
  assign is_weight = (addr[15:8] == 8'h01);
  assign is_param = (addr[15:3] == 13'h0003);

  always_comb begin
    case (addr)
      ADDR_CONTROL,
      ADDR_COMMAND,
      ADDR_STATUS,
      ADDR_FRAME_LENGTH,
      ADDR_CAPTURE_OFFSET,
      ADDR_LOOP_DELAY,
      ADDR_DECIMATION_PHASE,
      ADDR_LOOP_GAIN,
      ADDR_NCO_A_FREQ,
      ADDR_NCO_A_START,
      ADDR_NCO_B_FREQ,
      ADDR_NCO_B_START,
      ADDR_ALIGN_DELAY,
      ADDR_PHASE_CLEAR,
      ADDR_UPDATE_COUNT,
      ADDR_TRAIN_COUNT,
      ADDR_UPDATE_INTERVAL_MAX: is_plain = 1'b1;
      default: is_plain = is_param;
    endcase
  end

  // shadow set ownership
  logic [1:0] owner;
  logic       swap_pending;
  logic       swap_queued;
  logic       swap_by_trainer;
  logic       swap_armed;
  logic       armed_by_trainer;
  logic       refill_wait_low;
  logic       grant_start;
  logic       trainer_abandon;
  logic       swap_now;
  logic       host_allowed;
  logic       host_swap;
  logic       refused;

  assign grant_start = (owner == OWNER_NONE) && refill_req && !refill_wait_low && !swap_pending;
  assign trainer_abandon = (owner == OWNER_TRAINER) && !refill_req;
  assign swap_now = frame_start && swap_armed;
  assign host_allowed = (owner == OWNER_HOST) || ((owner == OWNER_NONE) && !grant_start);

  assign write_command = req && write && (addr == ADDR_COMMAND);
  assign refused = (is_table || (write_command && wdata[2])) && !host_allowed;
  assign write_plain = req && write && is_plain && !refused;
  assign write_table = req && write && is_table && !refused;
  assign host_swap = write_plain && (addr == ADDR_COMMAND) && wdata[2];

  assign refill_grant = (owner == OWNER_TRAINER);
  assign swap_taken = swap_now && armed_by_trainer;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_NONE;
      swap_pending <= 1'b0;
      swap_queued <= 1'b0;
      swap_by_trainer <= 1'b0;
      swap_armed <= 1'b0;
      armed_by_trainer <= 1'b0;
      refill_wait_low <= 1'b0;
      active_set <= 1'b0;
    end else begin
      if (!refill_req) begin
        refill_wait_low <= 1'b0;
      end

      // the swap decision is taken 8 cycles ahead of the frame start
      if (frame_ahead) begin
        swap_armed <= swap_pending;
        armed_by_trainer <= swap_by_trainer;
      end

      if (grant_start) begin
        owner <= OWNER_TRAINER;
      end else if (write_table && (owner == OWNER_NONE)) begin
        owner <= OWNER_HOST;
      end

      if (host_swap) begin
        swap_pending <= 1'b1;
        swap_by_trainer <= 1'b0;
      end

      if ((owner == OWNER_TRAINER) && trainer_swap_req) begin
        swap_pending <= 1'b1;
        swap_by_trainer <= 1'b1;
      end

      // a host swap after the decision of an armed swap is kept for the frame start after it
      if (host_swap && (swap_armed || (frame_ahead && swap_pending))) begin
        swap_queued <= 1'b1;
      end

      if (swap_now) begin
        active_set <= !active_set;
        swap_pending <= swap_queued || host_swap;
        swap_queued <= 1'b0;
        swap_armed <= 1'b0;
        // a table write in this cycle reaches the banks after the swap, in the new shadow set, so the host keeps it
        owner <= write_table ? OWNER_HOST : OWNER_NONE;
        refill_wait_low <= armed_by_trainer;
      end else if (trainer_abandon) begin
        // a refill given up by the trainer leaves the set with no owner and drops its swap
        owner <= OWNER_NONE;
        if (swap_by_trainer) begin
          swap_pending <= 1'b0;
          swap_armed <= 1'b0;
        end
      end
    end
  end

  // table port, the trainer's while it owns the shadow set
  logic host_table_read;

  assign host_table_read = req && !write && is_table && !refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_we <= 1'b0;
      tbl_re <= 1'b0;
      tbl_tap <= 2'd0;
      tbl_addr <= 6'd0;
      tbl_wdata <= 28'd0;
    end else if (owner == OWNER_TRAINER) begin
      tbl_we <= refill_we;
      tbl_re <= 1'b0;
      tbl_tap <= refill_tap;
      tbl_addr <= refill_addr;
      tbl_wdata <= refill_wdata;
    end else begin
      tbl_we <= write_table;
      tbl_re <= host_table_read;
      tbl_tap <= addr[7:6];
      tbl_addr <= addr[5:0];
      tbl_wdata <= wdata[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_rd_addr <= 8'd0;
    end else if (req && is_weight) begin
      wt_rd_addr <= addr[7:0];
    end
  end

  // control and settings
  logic [15:1] frame_length_reg;
  logic [31:0] hold_freq_a;
  logic [31:0] hold_freq_b;
  logic [6:0]  hold_delay;
  logic [1:0]  hold_clear;
  logic        clear_rewritten;
  logic        apply_write;

  assign apply_write = write_plain && (addr == ADDR_COMMAND) && wdata[0];
  assign frame_length = {frame_length_reg, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      pd_enable <= 1'b0;
      train_enable <= 1'b0;
      train_continuous <= 1'b0;
      p_reinit <= 1'b0;
      frame_length_reg <= 15'd512;
      capture_offset <= 12'd0;
      loop_delay <= 10'd0;
      decimation_phase <= 2'd0;
      loop_gain <= 32'h2000_0000;
      train_param <= TRAIN_PARAM_RESET;
      start_phase_a <= 32'd0;
      start_phase_b <= 32'd0;
    end else begin
      p_reinit <= write_plain && (addr == ADDR_COMMAND) && wdata[1];

      if (once_done) begin
        train_enable <= 1'b0;
      end

      if (write_plain) begin
        case (addr)
          ADDR_CONTROL: begin
            pd_enable <= wdata[0];
            train_enable <= wdata[1];
            train_continuous <= wdata[2];
          end
          ADDR_FRAME_LENGTH: frame_length_reg <= wdata[15:1];
          ADDR_CAPTURE_OFFSET: capture_offset <= wdata[11:0];
          ADDR_LOOP_DELAY: loop_delay <= wdata[9:0];
          ADDR_DECIMATION_PHASE: decimation_phase <= wdata[1:0];
          ADDR_LOOP_GAIN: loop_gain <= wdata;
          ADDR_NCO_A_START: start_phase_a <= wdata;
          ADDR_NCO_B_START: start_phase_b <= wdata;
          default: ;
        endcase
        if (is_param) begin
          train_param[addr[2:0]] <= wdata & TRAIN_PARAM_FIELDS[addr[2:0]];
        end
      end
    end
  end

  // DAC mute, set by MUTE and cleared by UNMUTE, also when both are written together
  logic mute_write;

  assign mute_write = write_plain && (addr == ADDR_COMMAND) && (wdata[3] || wdata[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_muted <= 1'b0;
    end else if (mute_write) begin
      dac_muted <= !wdata[4];
    end
  end

  // held NCO settings, staged by APPLY
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_freq_a <= 32'd0;
      hold_freq_b <= 32'd0;
      hold_delay <= 7'd0;
      hold_clear <= 2'd0;
      clear_rewritten <= 1'b0;
      apply_pending <= 1'b0;
      staged_freq_a <= 32'd0;
      staged_freq_b <= 32'd0;
      staged_delay_a <= 3'd0;
      staged_delay_b <= 3'd0;
      staged_clear_a <= 1'b0;
      staged_clear_b <= 1'b0;
    end else begin
      // the clear bits return to 0 at the apply unless written again since APPLY
      if (apply_take && !clear_rewritten) begin
        hold_clear <= 2'd0;
      end

      if (apply_take) begin
        apply_pending <= 1'b0;
      end

      if (write_plain) begin
        case (addr)
          ADDR_NCO_A_FREQ: hold_freq_a <= wdata;
          ADDR_NCO_B_FREQ: hold_freq_b <= wdata;
          ADDR_ALIGN_DELAY: hold_delay <= {wdata[6:4], 1'b0, wdata[2:0]};
          ADDR_PHASE_CLEAR: begin
            hold_clear <= wdata[1:0];
            clear_rewritten <= apply_pending;
          end
          default: ;
        endcase
      end

      if (apply_write) begin
        apply_pending <= 1'b1;
        clear_rewritten <= 1'b0;
        staged_freq_a <= hold_freq_a;
        staged_freq_b <= hold_freq_b;
        staged_delay_a <= hold_delay[2:0];
        staged_delay_b <= hold_delay[6:4];
        staged_clear_a <= hold_clear[0];
        staged_clear_b <= hold_clear[1];
      end
    end
  end

  // read data of the plain registers
  logic [31:0] plain_value;
  logic [31:0] status_value;

  assign status_value = {22'd0, dac_muted, p_ready, owner, !lb_running, overflow, train_busy, apply_pending,
                         swap_pending, active_set};

  always_comb begin
    case (addr)
      ADDR_CONTROL: plain_value = {29'd0, train_continuous, train_enable, pd_enable};
      ADDR_STATUS: plain_value = status_value;
      ADDR_FRAME_LENGTH: plain_value = {16'd0, frame_length};
      ADDR_CAPTURE_OFFSET: plain_value = {20'd0, capture_offset};
      ADDR_LOOP_DELAY: plain_value = {22'd0, loop_delay};
      ADDR_DECIMATION_PHASE: plain_value = {30'd0, decimation_phase};
      ADDR_LOOP_GAIN: plain_value = loop_gain;
      ADDR_NCO_A_FREQ: plain_value = hold_freq_a;
      ADDR_NCO_A_START: plain_value = start_phase_a;
      ADDR_NCO_B_FREQ: plain_value = hold_freq_b;
      ADDR_NCO_B_START: plain_value = start_phase_b;
      ADDR_ALIGN_DELAY: plain_value = {25'd0, hold_delay};
      ADDR_PHASE_CLEAR: plain_value = {30'd0, hold_clear};
      ADDR_UPDATE_COUNT: plain_value = {23'd0, update_count};
      ADDR_TRAIN_COUNT: plain_value = {16'd0, train_count};
      ADDR_UPDATE_INTERVAL_MAX: plain_value = {16'd0, update_interval_max};
      default: plain_value = is_param ? train_param[addr[2:0]] : 32'd0;
    endcase
  end

  // response, a fixed 4 cycles after the request
  logic [2:0]  pending;
  logic [1:0]  pending_code;
  logic [1:0]  pending_source;
  logic [31:0] pending_data;
  logic [1:0]  code;

  always_comb begin
    if (!(is_plain || is_table || is_weight)) begin
      code = RESULT_NONE;
    end else if (refused) begin
      code = RESULT_REFUSED;
    end else begin
      code = RESULT_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd0;
      pending_code <= 2'b00;
      pending_source <= SOURCE_PLAIN;
      pending_data <= 32'd0;
      resp_valid <= 1'b0;
      resp <= 2'b00;
      rdata <= 32'd0;
    end else begin
      pending <= {pending[1:0], req};
      if (req) begin
        pending_code <= code;
        if (write || (code != RESULT_DONE)) begin
          pending_source <= SOURCE_PLAIN;
          pending_data <= 32'd0;
        end else begin
          pending_source <= is_table ? SOURCE_TABLE : (is_weight ? SOURCE_WEIGHT : SOURCE_PLAIN);
          pending_data <= plain_value;
        end
      end

      resp_valid <= pending[2];
      resp <= pending_code;
      case (pending_source)
        SOURCE_TABLE: rdata <= {4'd0, tbl_rdata};
        SOURCE_WEIGHT: rdata <= wt_rd_data;
        default: rdata <= pending_data;
      endcase
    end
  end

endmodule
