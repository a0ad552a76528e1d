module dpd_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         clk_lb,
  input  logic         rst_lb,
  input  logic         scan_en,

  input  logic [95:0]  lb_data,
  input  logic         lb_valid,
  input  logic [31:0]  ref_sample,
  input  logic         ref_valid,

  input  logic         cap_start,
  input  logic         cap_abandon,
  input  logic [11:0]  capture_offset,
  input  logic [9:0]   loop_delay,
  output logic         cap_done,
  output logic         cap_failed,

  input  logic         ref_rd_en,
  input  logic [6:0]   ref_rd_addr,
  output logic [63:0]  ref_rd_data,
  output logic [255:0] ref_valid_bits,
  input  logic         lb_rd_en,
  input  logic [6:0]   lb_rd_addr,
  output logic [63:0]  lb_rd_data_0,
  output logic [63:0]  lb_rd_data_1,

  output logic         lb_running,
  output logic         lb_coincident
);

  // clk_lb phase as seen from clk_dp
  logic       lb_toggle;
  logic       toggle_sample;
  logic       toggle_previous;
  logic       toggle_change;
  logic [2:0] still_count;

  assign toggle_change = toggle_sample ^ toggle_previous;
  assign lb_running = (still_count != 3'd4);

  // These observe clk_lb and carry no reset, so that they are valid in the first cycle after rst_dp_n. The
  // saturating count also settles from an unknown start.
  always_ff @(posedge clk) begin
    toggle_sample <= lb_toggle;
    toggle_previous <= toggle_sample;
    lb_coincident <= toggle_change;
    if (toggle_change) begin
      still_count <= 3'd0;
    end else if (still_count < 3'd3) begin
      still_count <= still_count + 3'd1;
    end else begin
      still_count <= 3'd4;
    end
  end

  // capture handshake, clk_dp side
  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_BUSY
  } capture_state_t;

  capture_state_t capture_state;
  logic           capture_request;
  logic [1:0]     capture_number;
  logic           lb_complete;
  logic           ref_complete;
  logic           mark_seen;
  logic [1:0]     mark_number_seen;
  logic           lb_mark;
  logic [1:0]     lb_mark_number;
  logic           capture_begin;
  logic           capture_abort;

  always_ff @(posedge clk) begin
    mark_seen <= lb_mark;
    mark_number_seen <= lb_mark_number;
  end

  // a new request is raised only while the complete mark is seen low, so an old mark never matches it
  assign capture_begin = (capture_state == CAPTURE_IDLE) && cap_start && lb_running && !mark_seen;
  assign capture_abort = (capture_state == CAPTURE_BUSY) && !lb_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_state <= CAPTURE_IDLE;
      capture_request <= 1'b0;
      capture_number <= 2'd0;
      lb_complete <= 1'b0;
      cap_done <= 1'b0;
      cap_failed <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      cap_failed <= 1'b0;
      if (capture_state == CAPTURE_IDLE) begin
        if (capture_begin) begin
          capture_request <= 1'b1;
          capture_number <= capture_number + 2'd1;
          lb_complete <= 1'b0;
          capture_state <= CAPTURE_BUSY;
        end else if (cap_start) begin
          cap_failed <= 1'b1;
        end
      end else if (cap_abandon) begin
        capture_request <= 1'b0;
        capture_state <= CAPTURE_IDLE;
      end else if (capture_abort) begin
        capture_request <= 1'b0;
        cap_failed <= 1'b1;
        capture_state <= CAPTURE_IDLE;
      end else begin
        if (capture_request && mark_seen && (mark_number_seen == capture_number)) begin
          capture_request <= 1'b0;
          lb_complete <= 1'b1;
        end
        if (lb_complete && ref_complete) begin
          cap_done <= 1'b1;
          capture_state <= CAPTURE_IDLE;
        end
      end
    end
  end

  // reference capture, one cycle behind the DAC output register
  typedef enum logic [1:0] {
    REF_IDLE,
    REF_WAIT,
    REF_TAKE
  } ref_state_t;

  ref_state_t  ref_state;
  logic [11:0] ref_wait;
  logic [7:0]  ref_index;
  logic [31:0] sample_delayed;
  logic        valid_delayed;
  logic [31:0] sample_even;
  logic        ref_take;
  logic [7:0]  take_index;
  logic        ref_write;

  always_ff @(posedge clk) begin
    sample_delayed <= ref_sample;
    valid_delayed <= ref_valid;
  end

  assign ref_take = ((ref_state == REF_WAIT) && (ref_wait == 12'd0)) || (ref_state == REF_TAKE);
  assign take_index = (ref_state == REF_TAKE) ? ref_index : 8'd0;
  assign ref_write = ref_take && take_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_state <= REF_IDLE;
      ref_wait <= 12'd0;
      ref_index <= 8'd0;
      ref_complete <= 1'b0;
    end else if (capture_begin) begin
      ref_state <= REF_WAIT;
      ref_wait <= capture_offset;
      ref_complete <= 1'b0;
    end else if (capture_abort || cap_abandon) begin
      ref_state <= REF_IDLE;
    end else begin
      case (ref_state)
        REF_WAIT: begin
          if (ref_wait == 12'd0) begin
            ref_index <= 8'd1;
            ref_state <= REF_TAKE;
          end else begin
            ref_wait <= ref_wait - 12'd1;
          end
        end
        REF_TAKE: begin
          ref_index <= ref_index + 8'd1;
          if (ref_index == 8'd255) begin
            ref_complete <= 1'b1;
            ref_state <= REF_IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ref_take && !take_index[0]) begin
      sample_even <= sample_delayed;
    end
    if (ref_take) begin
      ref_valid_bits[take_index] <= valid_delayed;
    end
  end

  // the reference macro is clocked only in its write and read cycles, and throughout reset
  logic ref_clk;

  dpd_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_write || ref_rd_en || rst),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  dpd_sram_128x64 u_ref_ram (
    .clk   (ref_clk),
    .ce    (ref_write || ref_rd_en),
    .we    (ref_write),
    .addr  (ref_write ? take_index[7:1] : ref_rd_addr),
    .wdata ({sample_delayed, sample_even}),
    .rdata (ref_rd_data)
  );

  // loopback port register
  logic [95:0] lb_port_data;
  logic        lb_port_valid;

  always_ff @(posedge clk_lb) begin
    lb_port_data <= lb_data;
  end

  always_ff @(posedge clk_lb) begin
    if (rst_lb) begin
      lb_port_valid <= 1'b0;
    end else begin
      lb_port_valid <= lb_valid;
    end
  end

  // capture handshake and loopback capture, clk_lb side
  typedef enum logic [1:0] {
    LB_IDLE,
    LB_WAIT,
    LB_TAKE,
    LB_DONE
  } lb_state_t;

  lb_state_t  lb_state;
  logic       lb_request;
  logic [1:0] lb_number;
  logic       lb_request_was_low;
  logic [9:0] lb_wait;
  logic [6:0] lb_word;
  logic       lb_begin;
  logic       lb_take;
  logic [6:0] lb_take_word;
  logic       lb_write_clk;

  always_ff @(posedge clk_lb) begin
    if (rst_lb) begin
      lb_toggle <= 1'b0;
      lb_request <= 1'b0;
      lb_number <= 2'd0;
    end else begin
      lb_toggle <= !lb_toggle;
      lb_request <= capture_request;
      lb_number <= capture_number;
    end
  end

  // a request already up when clk_lb leaves reset is never taken
  assign lb_begin = (lb_state == LB_IDLE) && lb_request && lb_request_was_low;
  assign lb_take = (lb_begin && (loop_delay == 10'd0))
                   || ((lb_state == LB_WAIT) && lb_request && (lb_wait == 10'd0))
                   || ((lb_state == LB_TAKE) && lb_request);
  assign lb_take_word = (lb_state == LB_TAKE) ? lb_word : 7'd0;

  always_ff @(posedge clk_lb) begin
    if (rst_lb) begin
      lb_state <= LB_IDLE;
      lb_request_was_low <= 1'b0;
      lb_wait <= 10'd0;
      lb_word <= 7'd0;
      lb_mark <= 1'b0;
      lb_mark_number <= 2'd0;
    end else begin
      if (!lb_request) begin
        lb_request_was_low <= 1'b1;
      end
      case (lb_state)
        LB_IDLE: begin
          if (lb_begin) begin
            lb_request_was_low <= 1'b0;
            lb_word <= 7'd1;
            lb_wait <= loop_delay - 10'd1;
            lb_state <= (loop_delay == 10'd0) ? LB_TAKE : LB_WAIT;
          end
        end
        LB_WAIT: begin
          if (!lb_request) begin
            lb_state <= LB_IDLE;
          end else if (lb_wait == 10'd0) begin
            lb_state <= LB_TAKE;
          end else begin
            lb_wait <= lb_wait - 10'd1;
          end
        end
        LB_TAKE: begin
          if (!lb_request) begin
            lb_state <= LB_IDLE;
          end else begin
            lb_word <= lb_word + 7'd1;
            if (lb_word == 7'd127) begin
              lb_mark <= 1'b1;
              lb_mark_number <= lb_number;
              lb_state <= LB_DONE;
            end
          end
        end
        default: begin
          if (!lb_request) begin
            lb_mark <= 1'b0;
            lb_state <= LB_IDLE;
          end
        end
      endcase
    end
  end

  // the write clock runs only in the write cycles, and throughout reset
  dpd_clock_gate u_lb_write_gate (
    .clk         (clk_lb),
    .enable      (lb_take || rst_lb),
    .test_enable (scan_en),
    .gated_clk   (lb_write_clk)
  );

  // each read clock runs only in the trainer's read cycles, and throughout reset
  logic [1:0] lb_read_clk;

  for (genvar r = 0; r < 2; r++) begin : g_lb_read
    dpd_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (lb_rd_en || rst),
      .test_enable (scan_en),
      .gated_clk   (lb_read_clk[r])
    );
  end

  dpd_rf_128x64 u_lb_ram_0 (
    .wclk  (lb_write_clk),
    .wen   (lb_take),
    .waddr (lb_take_word),
    .wmask ({15'd0, {49{1'b1}}}),
    .wdata ({15'd0, lb_port_valid, lb_port_data[47:0]}),
    .rclk  (lb_read_clk[0]),
    .ren   (lb_rd_en),
    .raddr (lb_rd_addr),
    .rdata (lb_rd_data_0)
  );

  dpd_rf_128x64 u_lb_ram_1 (
    .wclk  (lb_write_clk),
    .wen   (lb_take),
    .waddr (lb_take_word),
    .wmask ({15'd0, {49{1'b1}}}),
    .wdata ({15'd0, lb_port_valid, lb_port_data[95:48]}),
    .rclk  (lb_read_clk[1]),
    .ren   (lb_rd_en),
    .raddr (lb_rd_addr),
    .rdata (lb_rd_data_1)
  );

endmodule
