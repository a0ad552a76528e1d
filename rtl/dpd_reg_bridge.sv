module dpd_reg_bridge (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_idle,
  output logic        ring_done,
  output logic [1:0]  ring_resp,
  output logic [31:0] ring_rdata,
  output logic        ring_dp_in_reset,

  input  logic        clk_dp,
  input  logic        rst_dp,
  output logic        dp_req,
  output logic        dp_write,
  output logic [15:0] dp_addr,
  output logic [31:0] dp_wdata,
  input  logic        dp_resp_valid,
  input  logic [1:0]  dp_resp,
  input  logic [31:0] dp_rdata
);

  typedef enum logic {
    RING_IDLE,
    RING_WAIT_ACK
  } ring_state_t;

  typedef enum logic [1:0] {
    DP_IDLE,
    DP_BUSY,
    DP_ACK
  } dp_state_t;

  ring_state_t ring_state;
  logic        ring_req;
  logic        ring_held_write;
  logic [15:0] ring_held_addr;
  logic [31:0] ring_held_wdata;
  logic        ring_ack;

  dp_state_t   dp_state;
  logic        dp_req_seen;
  logic        dp_ack;
  logic [1:0]  dp_held_resp;
  logic [31:0] dp_held_rdata;

  // synchronizers
  dpd_sync u_ack_sync (
    .clk (clk_ring),
    .d   (dp_ack),
    .q   (ring_ack)
  );

  dpd_sync u_dp_reset_sync (
    .clk (clk_ring),
    .d   (rst_dp),
    .q   (ring_dp_in_reset)
  );

  dpd_sync u_req_sync (
    .clk (clk_dp),
    .d   (ring_req),
    .q   (dp_req_seen)
  );

  // ring side
  assign ring_idle = (ring_state == RING_IDLE) && !ring_ack;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_state <= RING_IDLE;
      ring_req <= 1'b0;
      ring_held_write <= 1'b0;
      ring_held_addr <= '0;
      ring_held_wdata <= '0;
      ring_done <= 1'b0;
      ring_resp <= 2'b00;
      ring_rdata <= '0;
    end else begin
      ring_done <= 1'b0;
      // a new request waits in idle until the previous acknowledge has fallen
      if (ring_state == RING_IDLE) begin
        if (ring_start && !ring_ack) begin
          ring_req <= 1'b1;
          ring_held_write <= ring_write;
          ring_held_addr <= ring_addr;
          ring_held_wdata <= ring_wdata;
          ring_state <= RING_WAIT_ACK;
        end
      end else if (ring_ack) begin
        ring_req <= 1'b0;
        ring_done <= 1'b1;
        ring_resp <= dp_held_resp;
        ring_rdata <= dp_held_rdata;
        ring_state <= RING_IDLE;
      end else if (ring_dp_in_reset) begin
        // the clk_dp side never answers in reset, so give up with a refusal
        ring_req <= 1'b0;
        ring_done <= 1'b1;
        ring_resp <= 2'b00;
        ring_rdata <= '0;
        ring_state <= RING_IDLE;
      end
    end
  end

  // clk_dp side
  // The held response and data have no reset. A clk_dp reset drops the acknowledge, and the ring side can still take
  // these words for two clk_ring cycles after that, so they must stay as they were.
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      dp_state <= DP_IDLE;
      dp_req <= 1'b0;
      dp_write <= 1'b0;
      dp_addr <= '0;
      dp_wdata <= '0;
      dp_ack <= 1'b0;
    end else begin
      dp_req <= 1'b0;
      case (dp_state)
        DP_IDLE: begin
          if (dp_req_seen) begin
            dp_req <= 1'b1;
            dp_write <= ring_held_write;
            dp_addr <= ring_held_addr;
            dp_wdata <= ring_held_wdata;
            dp_state <= DP_BUSY;
          end
        end
        DP_BUSY: begin
          if (dp_resp_valid) begin
            dp_held_resp <= dp_resp;
            dp_held_rdata <= dp_rdata;
            dp_ack <= 1'b1;
            dp_state <= DP_ACK;
          end
        end
        default: begin
          if (!dp_req_seen) begin
            dp_ack <= 1'b0;
            dp_state <= DP_IDLE;
          end
        end
      endcase
    end
  end

endmodule
